create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mac_clk -period 10000 [get_ports mac_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk mac_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mac_clk}]

# scan_en is not held: it switches between shift and capture like any other
# port, so its paths to the scan flops' SE pins, the clock gates' test
# enables and the lanes' scan_en pins are timed at the shift period, setup
# and hold (ports, below).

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

# every port at 40% of the shift period, against the clock of its domain
# Top chains 5 to 7 hold the mac_clk flops.
set mac_chains {5 6 7}
set core_chains {0 1 2 3 4}
for {set chain 8} {$chain < 40} {incr chain} {
  lappend core_chains $chain
}
set mac_inputs [get_ports [concat s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready mac_rst_n \
  [lmap chain $mac_chains {format {scan_in[%d]} $chain}]]]
set mac_outputs [get_ports [concat s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast \
  [lmap chain $mac_chains {format {scan_out[%d]} $chain}]]]
set core_inputs [get_ports [concat map_rd_en map_rd_addr* core_rst_n scan_en \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat map_rd_data* map_rd_valid \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$mac_outside -max 4000 $mac_inputs
set_input_delay {*}$mac_outside -min 0 $mac_inputs
set_output_delay {*}$mac_outside -max 4000 $mac_outputs
set_output_delay {*}$mac_outside -min 0 $mac_outputs
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# resets
# Each reset port is asynchronous and reaches only the first stages of the
# reset synchronizers. It is bounded to one shift cycle in all, and hold is
# not checked because the synchronizer resolves any arrival.
set reset_first_stages [get_pins {u_mac_reset_sync.stage1*/D u_mac_reset_core_sync.stage1*/D \
  u_core_reset_sync.stage1*/D u_core_reset_mac_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {mac_rst_n core_rst_n}] -to $reset_first_stages
set_false_path -hold -from [get_ports {mac_rst_n core_rst_n}] -to $reset_first_stages

# stream fifo crossings
# The two clocks are still unrelated in shift. The Gray pointers, the half
# states and the fifo words keep the bound of the functional mode, and hold
# is not checked because the synchronizers resolve any arrival.
set pointer_first_stages [get_pins {u_stream_rx.u_*_sync.stage1*/D u_stream_tx.u_*_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 1000 -to $pointer_first_stages
set_false_path -hold -to $pointer_first_stages

# fifo words, read only once the synchronized write pointer shows them
set receive_words [get_cells u_stream_rx.g_entry*.word*]
set transmit_words [get_cells u_stream_tx.g_entry*.word*]
set_max_delay -ignore_clock_latency 1000 -from $receive_words -to [get_clocks core_clk]
set_false_path -hold -from $receive_words -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from $transmit_words -to [get_clocks mac_clk]
set_false_path -hold -from $transmit_words -to [get_clocks mac_clk]
