# ----------------------------------------------------------------------
# top_floorplan.tcl
# Top floorplan hook: pins, macros, keep-outs and tie cells
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/top_pins.tcl
source $script_dir/top_macros.tcl
source $script_dir/floorplan_ties.tcl
