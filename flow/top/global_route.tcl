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

# The repair stage times its new cells' nets on estimates, and its hold
# repair comes after its slew repair. On the top with the lanes' final views
# it left hold buffers driving long wires across the top: the fresh global
# route then read setup -137.4 ps at u_lane0/pre_rd_addr[2], where a BUFx2
# hold buffer drove 364 ps of wire from the mapper port at the east edge
# toward lane 0, against +11.6 ps at the end of the repair stage. So a second
# slew and setup repair runs on the fresh global route (hold buffers are not
# removed), and the database is routed afresh once more. That alone moved
# the miss to the next bit of the same bus (-115.3 ps at
# u_lane0/pre_rd_addr[6], again a BUFx2 hold buffer before 370 ps of wire),
# since the route of a net that the repair did not touch changes with the
# fresh route. So the slew repair also buffers every signal wire longer than
# TOP_MAX_WIRE_LENGTH (um), which does not hang on the route.
# TOP_GRT_SECOND_REPAIR=0 skips it.
# in the timer's unit, ps on this kit
set worst [sta::worst_slack -max]
if {(![info exists ::env(TOP_GRT_SECOND_REPAIR)] || $::env(TOP_GRT_SECOND_REPAIR)) && $worst < 0} {
  utl::info FLW 945 "top: setup [format %.1f $worst] ps on the fresh global route; second repair"
  log_cmd repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -verbose
  repair_timing_helper -setup -skip_buffer_removal
  # the wire buffers speed up some hold paths: hold read -14.7 ps on the
  # fresh route after the first two repairs alone
  repair_timing_helper -hold -max_buffer_percent $::env(TOP_GRT_HOLD_BUFFER_PERCENT)
  global_connect
  source [file join [file dirname [info script]] legalize.tcl]
  top_legalize 946 "the second repair"
  check_placement -verbose
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
source $::env(POST_GLOBAL_ROUTE_TCL)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
