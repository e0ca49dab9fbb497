include = ["signoff/zfp_top.limits.toml", "signoff/zfp_top.sources.toml"]
design = "design.json"

# A run before routing names its database with -D stage=4_cts.
[vars]
stage = "6_final"

[files]
synth = "build/top/results/asap7/zfp_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/zfp_top/base/$stage.odb"
gds = "build/top/results/asap7/zfp_top/base/6_final.gds"

# The flow's deck drops a gap under 18 nm on M1 to M3 when one of its edges
# is short; this own deck measures every such gap over the whole layout
# (rules/short_edge_spacing.drc).
[decks]
own = ["rules/short_edge_spacing.drc"]

[[mode]]
name = "func"
sdc = ["constraints/zfp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "zfp_lane"
lef = "build/lane/views/zfp_lane.lef"
gds = "build/lane/results/asap7/zfp_lane/base/6_final.gds"
lib = { slow = "build/lane/views/zfp_lane_slow.lib", typical = "build/lane/views/zfp_lane_typical.lib", fast = "build/lane/views/zfp_lane_fast.lib" }

# stream fifos and resets
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_rx.write_gray", "u_stream_rx.read_gray", "u_stream_rx.write_state", "u_stream_rx.read_state", "u_stream_tx.write_gray", "u_stream_tx.read_gray", "u_stream_tx.write_state", "u_stream_tx.read_state"]
reason = "Gray pointers and Gray-coded half states, each into a two-stage zfp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_stream_rx.g_entry*.word", "u_stream_tx.g_entry*.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n", "core_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset ports, each sampled by a zfp_reset_sync in both domains; in the shift mode scan_en switches, so capture cycles see the same crossings"

# lane scan inputs in the functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "the functional SDC cuts scan_in to the lanes' scan_in pins (constraints/zfp_top_func.sdc, lane scan inputs): with scan_en held at 0 they reach only SI pins of scan flops whose mux takes D, so nothing crosses into core_clk; proof on the lane's netlist by make scan-in-proof, which fails on a netlist where a scan input reaches a D pin (make scan-in-proof-fault)"

# lane register responses
[[crossing]]
scheme = "static"
from = ["u_lane*.reg_rsp_data[16]", "u_lane*.reg_rsp_data[17]", "u_lane*.reg_rsp_data[18]", "u_lane*.reg_rsp_data[19]", "u_lane*.reg_rsp_data[20]", "u_lane*.reg_rsp_data[21]", "u_lane*.reg_rsp_data[22]", "u_lane*.reg_rsp_data[23]", "u_lane*.reg_rsp_data[24]", "u_lane*.reg_rsp_data[25]", "u_lane*.reg_rsp_data[26]", "u_lane*.reg_rsp_data[27]", "u_lane*.reg_rsp_data[28]", "u_lane*.reg_rsp_data[29]", "u_lane*.reg_rsp_data[30]", "u_lane*.reg_rsp_data[31]"]
to = ["u_control.response_data[16]", "u_control.response_data[17]", "u_control.response_data[18]", "u_control.response_data[19]", "u_control.response_data[20]", "u_control.response_data[21]", "u_control.response_data[22]", "u_control.response_data[23]", "u_control.response_data[24]", "u_control.response_data[25]", "u_control.response_data[26]", "u_control.response_data[27]", "u_control.response_data[28]", "u_control.response_data[29]", "u_control.response_data[30]", "u_control.response_data[31]"]
reason = "bits 31:16 of each lane's register response are constant zero inside the lane, so its timing view has no arc for them; bits 15:0 carry register data on core_clk and are timed"

# unread stream bits
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[100]", "s_axis_tdata[101]", "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "no packet format reads bits 127:100 of a beat"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
stage = "layout"
reason = "the top's own chains are stitched after global placement"
