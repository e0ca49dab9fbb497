source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] pre_global_route.tcl]

# Timing repair on global-route parasitics, ahead of the detailed route.
# The stock stage repairs after global routing and then routes the changed
# nets incrementally, which refuses the overflow that is left (GRT-0232).
# This stage routes globally, repairs, legalizes and writes the database;
# flow/lane/global_route.tcl then routes the repaired database afresh.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Sign-off's via resistance makes long wires slower than the estimate
# here: nets of 120 um and more from one buffer in u_regfile reached 0.93 ns
# of slew at SS against 0.32 (runs/route_eco.rst), so with
# LANE_MAX_WIRE_LENGTH (um) every longer wire is buffered as well.
if {[info exists ::env(LANE_MAX_WIRE_LENGTH)] && $::env(LANE_MAX_WIRE_LENGTH) ne ""} {
  log_cmd repair_design -max_wire_length $::env(LANE_MAX_WIRE_LENGTH) -verbose
} else {
  repair_design_helper
}
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent $::env(LANE_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 936 "grt_repair: hold repair stopped: $message"
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_2_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_2_repair.sdc
