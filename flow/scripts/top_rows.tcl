# ----------------------------------------------------------------------
# top_rows.tcl
# Rows cut around the macros and out of the narrow gaps
# ----------------------------------------------------------------------

# The kit has no tap or end cells. Row pieces under 40 um, in the tile
# channels and the margins beside the tile row, are removed: no cell may
# go there, and rails there would reach no strap of one of the nets.
cut_rows -row_min_width 40
