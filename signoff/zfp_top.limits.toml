# Loches-ZFP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the estimate of 13,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 1.666                  # 600 MHz, asynchronous to the core
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# west stream ports, on mac_clk, distant fabric
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# east mapper port, on core_clk, adjacent block
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every other port and mode: scan, clocks, resets, and the stream ports in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_sounding_cycles"   # FIGURE sounding_cycles from the workload run
max = 8400                         # 128 tones at 64 cycles a lane with three multipliers, plus dispatch offset and the last tone's latency
