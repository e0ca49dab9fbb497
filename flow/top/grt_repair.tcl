source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# Timing repair on global-route parasitics, ahead of the detailed route, as
# in the lane's flow (flow/lane/grt_repair.tcl). The stock stage repairs
# after global routing and then routes the changed nets incrementally: on the
# top built from its floorplan with the grid of commit 2b22597, that
# incremental route (global_route -end_incremental, after 1,616 hold
# buffers) was still in maze routing after 30 minutes, and after 45 minutes
# in an earlier try, where the first global route had left no overflow at
# all. This stage routes globally, repairs, legalizes and writes the
# database; flow/top/global_route.tcl then routes the repaired database
# afresh.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT)
global_connect
# as after the tree's hold repair (flow/top/legalize.tcl)
source [file join [file dirname [info script]] legalize.tcl]
top_legalize 944 repair
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_2_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_repair.sdc
