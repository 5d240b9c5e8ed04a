# ----------------------------------------------------------------------
# top_post_global_place.tcl
# BIST read-back placement, then scan stitching
# ----------------------------------------------------------------------

# The chains are stitched by location, so the BIST registers are moved
# to their columns and ports first
set post_global_place_dir [file dirname [info script]]
source $post_global_place_dir/bist_place.tcl
source $post_global_place_dir/scan_stitch.tcl
