# ----------------------------------------------------------------------
# post_cts.tcl
# Constraints read again on the built tree, then repair
# ----------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which only
# exists once the tree is built, so the level's constraints are read
# again here. The flow's SDC_FILE is unset at this stage.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
