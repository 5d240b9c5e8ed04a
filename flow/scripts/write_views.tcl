# ----------------------------------------------------------------------
# write_views.tcl
# Tile abstract LEF and Liberty view of one corner
# ----------------------------------------------------------------------

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow clock-to-output times and hides hold at the top.
# The constraints are read without port drivers (SDC_NO_DRIVERS), whose
# delay write_timing_model would otherwise add to every arc.
# A final view reads sign-off's export and its extraction at the corner's
# RC (VIEW_SIGNOFF), as sign-off times the level; the others read the
# flow's nominal extraction.
set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set source    [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place"}]
set signoff   [expr {[info exists ::env(VIEW_SIGNOFF)] ? $::env(VIEW_SIGNOFF) : ""}]
set lib_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES}
set extractions {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

foreach lib $::env([dict get $lib_lists $corner]) {
    read_liberty $lib
}
if {$signoff ne ""} {
    set spef $signoff/parasitics/[dict get $extractions $corner].spef
    foreach path [list $signoff/layout/final.odb $spef] {
        if {![file readable $path]} {
            utl::error FLW 931 "no sign-off export file $path"
        }
    }
    read_db $signoff/layout/final.odb
} else {
    read_db $::env(RESULTS_DIR)/$source.odb
}

# Clocks propagate once the tree is built
set ::clock_tree_built [expr {$source ni {2_floorplan 3_place}}]
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
if {$signoff ne ""} {
    read_spef $spef
} elseif {[file exists $::env(RESULTS_DIR)/$source.spef]} {
    read_spef $::env(RESULTS_DIR)/$source.spef
} else {
    estimate_parasitics -placement
}

# The top's own tree supplies the latency to the clock pin
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $view_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
if {$signoff ne ""} {
    utl::info FLW 930 "wrote the $corner view of $::env(DESIGN_NAME) from $signoff and [file tail $spef]"
} else {
    utl::info FLW 930 "wrote the $corner view of $::env(DESIGN_NAME) from $source"
}
