# ----------------------------------------------------------------------
# top_global_route.tcl
# Top global routing with overflow left in, for a first full pass
# ----------------------------------------------------------------------

# The stock stage repairs on global routes and then routes the changes
# incrementally, which stops on the overflow over the bank rows
# (GRT-0232). This stage routes once with the overflow allowed and leaves
# timing repair to the tree stage, so detailed routing can show what the
# overflow leaves behind.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
