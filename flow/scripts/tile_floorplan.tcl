# ----------------------------------------------------------------------
# tile_floorplan.tcl
# Tile floorplan hook: pins and tie cells
# ----------------------------------------------------------------------

set script_dir [file dirname [info script]]
source $script_dir/tile_pins.tcl
source $script_dir/floorplan_ties.tcl
