# ----------------------------------------------------------------------
# eco_timing.tcl
# Timing ECO on the routed database with sign-off parasitics
# ----------------------------------------------------------------------

# The routed database is repaired in place, after a copy is kept, from the
# parasitics that sign-off extracted. Only resized and new cells move, and
# only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
load_design 5_route_before_eco.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    set spef [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
    if {[llength $spef] != 1} {
        utl::error FLW 980 "no single $corner parasitics file in $::env(ECO_SPEF_DIR)"
    }
    read_spef -corner $corner [lindex $spef 0]
}
report_worst_slack -max
report_worst_slack -min

# Masters before repair, so that only new and resized cells move
set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
# Sign-off reads capacitance at its maximum RC, about 1.12 times the
# nominal that repair sees, so limits are met here with a 20% margin
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.03 -hold_margin 0.03 -verbose
repair_timing -hold -setup_margin 0.03 -hold_margin 0.03 -verbose

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

source [file join [file dirname [info script]] pre_detail_route.tcl]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -iterations 5
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
