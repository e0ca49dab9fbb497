source $::env(SCRIPTS_DIR)/load.tcl
# LANE_GRT_INPUT names the input stage: the tree database, or the one
# that flow/lane/grt_repair.tcl repaired on global-route parasitics.
set input [expr {[info exists ::env(LANE_GRT_INPUT)] ? $::env(LANE_GRT_INPUT) : "4_cts"}]
load_design $input.odb $input.sdc
source [file join [file dirname [info script]] pre_global_route.tcl]

# The stock stage repairs and routes the changed nets incrementally after
# global routing, and that incremental route refuses the overflow that is
# left, so this stage routes once and hands the rest to the detailed router.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
