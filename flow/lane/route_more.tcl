# More passes of the detailed router on a routed lane that still has
# violations (LANE_ROUTE_PASSES stops the flow's route, see
# flow/lane/lane.mk). The router starts from the wires in the database and
# the guides stored with them, and works on what is left. The result
# replaces 5_2_route.odb; the database it started from is kept as
# 5_2_route_pass<N>.odb, N being the passes it had.
# Inputs (environment): LANE_DRT_MORE_PASSES, LANE_DRT_DONE_PASSES
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "route_more: 5_2_route.odb holds no guides"
}
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc_more.rpt -verbose 1 \
  -droute_end_iter $::env(LANE_DRT_MORE_PASSES)]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_more.log
if {![design_is_routed]} {
  error "route_more: unrouted nets"
}
set kept $::env(RESULTS_DIR)/5_2_route_pass$::env(LANE_DRT_DONE_PASSES).odb
file rename -force $::env(RESULTS_DIR)/5_2_route.odb $kept
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
