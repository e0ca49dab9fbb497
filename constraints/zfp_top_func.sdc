create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name mac_clk -period 1666 [get_ports mac_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mac_clk}]

# scan_en
# Sign-off's functional mode holds scan_en at 0, so its input delays (scan,
# south edge) do not apply there; the shift mode times it as a switching
# input at the shift period. Port buffering and design repair skip a port
# held by case analysis, so the flow (SCAN_EN_FREE) leaves scan_en free:
# only its setup is cut, since the functional period does not bind it, and
# its hold, whose figure is that of the shift mode (same minimum input delay),
# is repaired, into the lanes' scan_en pins too. The block's timing view
# (TOP_TIMING_VIEW) times scan_en in full, so that the view carries its setup
# and hold arcs for an integrator's shift mode.
if {![info exists ::env(TOP_TIMING_VIEW)]} {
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

# the feedback SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# The block's timing views are written with TOP_TIMING_VIEW set and no
# drivers, because write_timing_model would count the driver's delay into
# every arc.
if {![info exists ::env(TOP_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_load 4 [get_ports {map_rd_data* map_rd_valid scan_out*}]

source /opt/signoff/sdc.tcl
set mac_outside [at_mean_arrival mac_clk]
set core_outside [at_mean_arrival core_clk]

# stream ports, mac_clk, west edge
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$mac_outside -max 800 $stream_inputs
set_input_delay {*}$mac_outside -min 0 $stream_inputs
set_output_delay {*}$mac_outside -max 800 $stream_outputs
set_output_delay {*}$mac_outside -min 0 $stream_outputs

# mapper port, core_clk, east edge
set_input_delay {*}$core_outside -max 470 [get_ports {map_rd_en map_rd_addr*}]
set_input_delay {*}$core_outside -min 0 [get_ports {map_rd_en map_rd_addr*}]
set_output_delay {*}$core_outside -max 470 [get_ports {map_rd_data* map_rd_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {map_rd_data* map_rd_valid}]

# scan, south edge
# Top chains 5 to 7 hold the mac_clk flops. The other top chains and the
# lanes' chains (8 to 39) are on core_clk. Delays are 40% of each period.
set mac_chains {5 6 7}
set core_chains {0 1 2 3 4}
for {set chain 8} {$chain < 40} {incr chain} {
  lappend core_chains $chain
}
set mac_scan_in [get_ports [lmap chain $mac_chains {format {scan_in[%d]} $chain}]]
set mac_scan_out [get_ports [lmap chain $mac_chains {format {scan_out[%d]} $chain}]]
set core_scan_in [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$mac_outside -max 667 $mac_scan_in
set_input_delay {*}$mac_outside -min 0 $mac_scan_in
set_output_delay {*}$mac_outside -max 667 $mac_scan_out
set_output_delay {*}$mac_outside -min 0 $mac_scan_out
set_input_delay {*}$core_outside -max 471 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 471 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# lane scan inputs
# A lane's scan_in pins reach only the SI pins of the first flops of its
# chains, whose SE pins are driven from the lane's scan_en pin; this mode
# holds scan_en at 0, so a scan flop takes D and nothing that enters a lane
# scan_in pin reaches a flop or an output of the lane. The lane's timing view
# cannot carry that condition (it is written with scan_en free, so that the
# shift mode has the arcs), so the path from the top's scan_in ports is cut
# here. Proof: scripts/scan_in_proof.py on the lane's netlist (make
# scan-in-proof). The shift SDC times these paths, setup and hold. In the
# flow (SCAN_EN_FREE) only setup is cut: hold repair, whose figure is the same
# in both modes, then fixes them without the core clock's setup budget, which
# does not apply to them, standing in its way (the global-route repair had
# stopped at -65.5 ps on u_lane3/scan_in[3] with setup -83.9 ps on the same
# path, and filled the channel beside lane 3 with hold buffers).
set lane_scan_in [get_pins u_lane*/scan_in*]
if {[info exists ::env(TOP_TIMING_VIEW)]} {
  # the block's timing view: scan_en is free there (see scan_en), so these
  # paths are real and the view keeps their arcs for the shift mode
} elseif {[info exists ::env(SCAN_EN_FREE)]} {
  # flow: setup at the core clock cut, hold kept for repair
  set_false_path -setup -from [get_ports scan_in*] -to $lane_scan_in
} else {
  # sign-off's functional mode: scan_en at 0, no path (see above)
  set_false_path -from [get_ports scan_in*] -to $lane_scan_in
}

# resets
# Each reset port is asynchronous and reaches only the first stages of the
# reset synchronizers, one in each domain. It is budgeted against its own
# domain's clock, 40% of the period, and then bounded to one core cycle in
# all, which leaves at least 509 ps of wire to the farther first stage. Hold
# is not checked because the synchronizer resolves any arrival. The delays
# count from the clock edge itself, without a reference pin, because the
# bound ignores clock latency and would otherwise take the tree's latency
# as part of the wire.
set_input_delay -clock core_clk -max 471 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock mac_clk -max 667 [get_ports mac_rst_n]
set_input_delay -clock mac_clk -min 0 [get_ports mac_rst_n]
set reset_first_stages [get_pins {u_mac_reset_sync.stage1*/D u_mac_reset_core_sync.stage1*/D \
  u_core_reset_sync.stage1*/D u_core_reset_mac_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 1176 -from [get_ports {mac_rst_n core_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {mac_rst_n core_rst_n}] -to $reset_first_stages

# stream fifo crossings
# The Gray pointers and the Gray-coded half states reach the other domain
# only through two-stage synchronizers. Their bound of 1000 ps is under both
# periods, so the bits of one code change arrive within one source cycle.
# Hold is not checked because the synchronizer resolves any arrival.
set pointer_first_stages [get_pins {u_stream_rx.u_*_sync.stage1*/D u_stream_tx.u_*_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -to $pointer_first_stages
set_false_path -hold -to $pointer_first_stages

# A fifo word is read in the other domain only once the synchronized write
# pointer shows it, at least one destination cycle after it was written. The
# same 1000 ps bound keeps the word ahead of its pointer, and hold is not
# checked because the word is stable by then.
set receive_words [get_cells u_stream_rx.g_entry*.word*]
set transmit_words [get_cells u_stream_tx.g_entry*.word*]
set_max_delay -ignore_clock_latency 1000 -from $receive_words -to [get_clocks core_clk]
set_false_path -hold -from $receive_words -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from $transmit_words -to [get_clocks mac_clk]
set_false_path -hold -from $transmit_words -to [get_clocks mac_clk]
