# ----------------------------------------------------------------------
# place_global_route.tcl
# Global routing trial on the repaired placement
# ----------------------------------------------------------------------

# Routability is judged here before the clock tree exists, so clock nets
# route as signals. No detailed routing follows from this database.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
read_sdc $::env(LEVEL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_7_place_congestion.rpt

# Timing on the global routes, for comparison with the placement estimate
estimate_parasitics -global_routing
utl::info FLW 965 [format "global route: slow WNS %.3f ns, TNS %.2f ns" \
    [expr {min([sta::worst_slack_cmd max], 0.0) * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

set report [open $::env(REPORTS_DIR)/3_7_place_grt.rpt w]
with_output_to_variable paths "report_checks -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -format end -sort_by_slack"
puts $report $paths
close $report
