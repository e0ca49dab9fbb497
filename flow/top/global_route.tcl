source $::env(SCRIPTS_DIR)/load.tcl
# The repaired database of flow/top/grt_repair.tcl, routed globally afresh
# (see there for why the stock stage's incremental route is not used).
load_design 4_2_repair.odb 4_2_repair.sdc
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
source $::env(POST_GLOBAL_ROUTE_TCL)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
