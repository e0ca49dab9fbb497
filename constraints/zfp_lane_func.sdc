create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift stays off in functional operation
# Port buffering and design repair skip a port held by case analysis, which
# left scan_en unbuffered on every scan flop. The flow sets SCAN_EN_FREE, and
# scan_en is then buffered but not timed, since it changes only in test and
# the shift SDC times it at 10 ns.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_false_path -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the precoder SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
# Timing views are written with LANE_TIMING_VIEW set and no drivers, because
# write_timing_model would count the clock driver's delay into every arc.
if {![info exists ::env(LANE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# tone and precoder chains, west and east edges
set_input_delay {*}$outside -max 581 [get_ports {tone_in_* pre_in_*}]
set_input_delay {*}$outside -min 0 [get_ports {tone_in_* pre_in_*}]
set_output_delay {*}$outside -max 581 [get_ports {tone_out_* pre_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {tone_out_* pre_out_*}]

# spine, north edge
set_input_delay {*}$outside -max 450 [get_ports {core_rst_n lane_id* pre_rd_* reg_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n lane_id* pre_rd_* reg_req_*}]
set_output_delay {*}$outside -max 450 [get_ports {reg_rsp_* tone_credit tone_done}]
set_output_delay {*}$outside -min 0 [get_ports {reg_rsp_* tone_credit tone_done}]

# scan, south edge
set_input_delay {*}$outside -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
