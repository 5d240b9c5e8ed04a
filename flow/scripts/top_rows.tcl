# ----------------------------------------------------------------------
# top_rows.tcl
# Rows cut around the macros and out of the narrow gaps
# ----------------------------------------------------------------------

# The kit has no tap or end cells. Row pieces under 50 um, in the tile
# channels and the 40 um margins beside the tile row, are removed: no
# cell may go there, and rails there would reach no strap of one of the
# nets. Removing the rows keeps cells out without a placement blockage,
# which the global placer would subtract from every fence's area.
cut_rows -row_min_width 50
