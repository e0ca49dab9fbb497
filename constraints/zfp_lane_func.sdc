create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en
# Sign-off's functional mode holds scan_en at 0, so its input delays (scan,
# south edge) do not apply there; the shift mode times it as a switching
# input at the shift period. Port buffering and design repair skip a port
# held by case analysis, so the flow (SCAN_EN_FREE) leaves scan_en free:
# only its setup is cut, since the functional period does not bind it, and
# its hold, whose figure is that of the shift mode (same minimum input delay),
# is repaired. A timing view (LANE_TIMING_VIEW) times scan_en in full, so
# that the view carries its setup and hold arcs into the top's shift mode;
# the top's functional mode holds the pin at 0.
if {![info exists ::env(LANE_TIMING_VIEW)]} {
  if {[info exists ::env(SCAN_EN_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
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
