include = "signoff/zfp_top.limits.toml"
design = "design.json"

# Run from the patched copy (make eco-tree), whose bench reads the patched
# cases. The frozen top is merged with the ECO lane in build/eco/top.

# A run before routing names its database with -D stage=4_cts.
[vars]
stage = "6_final"

[files]
synth = "../top/results/asap7/zfp_top/base/1_2_yosys.v"
odb = "../top/results/asap7/zfp_top/base/$stage.odb"
gds = "../top/results/asap7/zfp_top/base/6_final.gds"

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
lef = "../lane/views/zfp_lane.lef"
gds = "../lane/results/asap7/zfp_lane/base/6_final.gds"
lib = { slow = "../lane/views/zfp_lane_slow.lib", typical = "../lane/views/zfp_lane_typical.lib", fast = "../lane/views/zfp_lane_fast.lib" }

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
modes = ["func"]
reason = "asynchronous reset ports, each sampled by a zfp_reset_sync in both domains"

# lane register responses
[[crossing]]
scheme = "static"
from = ["u_lane*.reg_rsp_data"]
to = ["u_control.response_data"]
reason = "bits 31:16 of each lane's register response are constant zero inside the lane, so its timing view has no arc for them"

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


# The SoC's M8 straps cross the top's M7 straps, VDD at y = 20 + 40k um and
# VSS at y = 40 + 40k um.
[power]
sources.VDD = [
  ["M7", 10.260, 20.0], ["M7", 10.260, 60.0], ["M7", 10.260, 100.0], ["M7", 10.260, 140.0], ["M7", 10.260, 180.0], ["M7", 21.060, 20.0],
  ["M7", 21.060, 60.0], ["M7", 21.060, 100.0], ["M7", 21.060, 140.0], ["M7", 21.060, 180.0], ["M7", 31.860, 20.0], ["M7", 31.860, 60.0],
  ["M7", 31.860, 100.0], ["M7", 31.860, 140.0], ["M7", 31.860, 180.0], ["M7", 42.660, 20.0], ["M7", 42.660, 60.0], ["M7", 42.660, 100.0],
  ["M7", 42.660, 140.0], ["M7", 42.660, 180.0], ["M7", 53.460, 20.0], ["M7", 53.460, 60.0], ["M7", 53.460, 100.0], ["M7", 53.460, 140.0],
  ["M7", 53.460, 180.0], ["M7", 64.260, 20.0], ["M7", 64.260, 60.0], ["M7", 64.260, 100.0], ["M7", 64.260, 140.0], ["M7", 64.260, 180.0],
  ["M7", 75.060, 20.0], ["M7", 75.060, 60.0], ["M7", 75.060, 100.0], ["M7", 75.060, 140.0], ["M7", 75.060, 180.0], ["M7", 82.384, 100.0],
  ["M7", 82.384, 140.0], ["M7", 82.384, 20.0], ["M7", 82.384, 60.0], ["M7", 85.860, 20.0], ["M7", 85.860, 60.0], ["M7", 85.860, 100.0],
  ["M7", 85.860, 140.0], ["M7", 85.860, 180.0], ["M7", 96.660, 20.0], ["M7", 96.660, 60.0], ["M7", 96.660, 100.0], ["M7", 96.660, 140.0],
  ["M7", 96.660, 180.0], ["M7", 107.460, 20.0], ["M7", 107.460, 60.0], ["M7", 107.460, 100.0], ["M7", 107.460, 140.0], ["M7", 107.460, 180.0],
  ["M7", 118.260, 20.0], ["M7", 118.260, 60.0], ["M7", 118.260, 100.0], ["M7", 118.260, 140.0], ["M7", 118.260, 180.0], ["M7", 121.808, 20.0],
  ["M7", 121.808, 60.0], ["M7", 121.808, 100.0], ["M7", 121.808, 140.0], ["M7", 129.060, 20.0], ["M7", 129.060, 60.0], ["M7", 129.060, 100.0],
  ["M7", 129.060, 140.0], ["M7", 129.060, 180.0], ["M7", 139.860, 20.0], ["M7", 139.860, 60.0], ["M7", 139.860, 100.0], ["M7", 139.860, 140.0],
  ["M7", 139.860, 180.0], ["M7", 150.660, 20.0], ["M7", 150.660, 60.0], ["M7", 150.660, 100.0], ["M7", 150.660, 140.0], ["M7", 150.660, 180.0],
  ["M7", 161.460, 20.0], ["M7", 161.460, 60.0], ["M7", 161.460, 100.0], ["M7", 161.460, 140.0], ["M7", 161.460, 180.0], ["M7", 172.260, 20.0],
  ["M7", 172.260, 60.0], ["M7", 172.260, 100.0], ["M7", 172.260, 140.0], ["M7", 172.260, 180.0], ["M7", 183.060, 20.0], ["M7", 183.060, 60.0],
  ["M7", 183.060, 100.0], ["M7", 183.060, 140.0], ["M7", 183.060, 180.0], ["M7", 193.860, 20.0], ["M7", 193.860, 60.0], ["M7", 193.860, 100.0],
  ["M7", 193.860, 140.0], ["M7", 193.860, 180.0], ["M7", 204.660, 20.0], ["M7", 204.660, 60.0], ["M7", 204.660, 100.0], ["M7", 204.660, 140.0],
  ["M7", 204.660, 180.0], ["M7", 215.460, 20.0], ["M7", 215.460, 60.0], ["M7", 215.460, 100.0], ["M7", 215.460, 140.0], ["M7", 215.460, 180.0],
  ["M7", 226.260, 20.0], ["M7", 226.260, 60.0], ["M7", 226.260, 100.0], ["M7", 226.260, 140.0], ["M7", 226.260, 180.0], ["M7", 237.060, 20.0],
  ["M7", 237.060, 60.0], ["M7", 237.060, 100.0], ["M7", 237.060, 140.0], ["M7", 237.060, 180.0], ["M7", 247.860, 20.0], ["M7", 247.860, 60.0],
  ["M7", 247.860, 100.0], ["M7", 247.860, 140.0], ["M7", 247.860, 180.0], ["M7", 258.660, 20.0], ["M7", 258.660, 60.0], ["M7", 258.660, 100.0],
  ["M7", 258.660, 140.0], ["M7", 258.660, 180.0], ["M7", 269.460, 20.0], ["M7", 269.460, 60.0], ["M7", 269.460, 100.0], ["M7", 269.460, 140.0],
  ["M7", 269.460, 180.0], ["M7", 280.260, 20.0], ["M7", 280.260, 60.0], ["M7", 280.260, 100.0], ["M7", 280.260, 140.0], ["M7", 280.260, 180.0],
  ["M7", 291.060, 20.0], ["M7", 291.060, 60.0], ["M7", 291.060, 100.0], ["M7", 291.060, 140.0], ["M7", 291.060, 180.0], ["M7", 301.860, 20.0],
  ["M7", 301.860, 60.0], ["M7", 301.860, 100.0], ["M7", 301.860, 140.0], ["M7", 301.860, 180.0], ["M7", 312.660, 20.0], ["M7", 312.660, 60.0],
  ["M7", 312.660, 100.0], ["M7", 312.660, 140.0], ["M7", 312.660, 180.0], ["M7", 323.460, 20.0], ["M7", 323.460, 60.0], ["M7", 323.460, 100.0],
  ["M7", 323.460, 140.0], ["M7", 323.460, 180.0], ["M7", 334.260, 20.0], ["M7", 334.260, 60.0], ["M7", 334.260, 100.0], ["M7", 334.260, 140.0],
  ["M7", 334.260, 180.0], ["M7", 345.060, 20.0], ["M7", 345.060, 60.0], ["M7", 345.060, 100.0], ["M7", 345.060, 140.0], ["M7", 345.060, 180.0],
  ["M7", 355.860, 20.0], ["M7", 355.860, 60.0], ["M7", 355.860, 100.0], ["M7", 355.860, 140.0], ["M7", 355.860, 180.0], ["M7", 366.660, 20.0],
  ["M7", 366.660, 60.0], ["M7", 366.660, 100.0], ["M7", 366.660, 140.0], ["M7", 366.660, 180.0], ["M7", 377.460, 20.0], ["M7", 377.460, 60.0],
  ["M7", 377.460, 100.0], ["M7", 377.460, 140.0], ["M7", 377.460, 180.0], ["M7", 388.260, 20.0], ["M7", 388.260, 60.0], ["M7", 388.260, 100.0],
  ["M7", 388.260, 140.0], ["M7", 388.260, 180.0], ["M7", 399.060, 20.0], ["M7", 399.060, 60.0], ["M7", 399.060, 100.0], ["M7", 399.060, 140.0],
  ["M7", 399.060, 180.0], ["M7", 409.860, 20.0], ["M7", 409.860, 60.0], ["M7", 409.860, 100.0], ["M7", 409.860, 140.0], ["M7", 409.860, 180.0],
  ["M7", 420.660, 20.0], ["M7", 420.660, 60.0], ["M7", 420.660, 100.0], ["M7", 420.660, 140.0], ["M7", 420.660, 180.0], ["M7", 431.460, 20.0],
  ["M7", 431.460, 60.0], ["M7", 431.460, 100.0], ["M7", 431.460, 140.0], ["M7", 431.460, 180.0], ["M7", 442.260, 20.0], ["M7", 442.260, 60.0],
  ["M7", 442.260, 100.0], ["M7", 442.260, 140.0], ["M7", 442.260, 180.0], ["M7", 453.060, 20.0], ["M7", 453.060, 60.0], ["M7", 453.060, 100.0],
  ["M7", 453.060, 140.0], ["M7", 453.060, 180.0], ["M7", 463.860, 20.0], ["M7", 463.860, 60.0], ["M7", 463.860, 100.0], ["M7", 463.860, 140.0],
  ["M7", 463.860, 180.0], ["M7", 474.660, 20.0], ["M7", 474.660, 60.0], ["M7", 474.660, 100.0], ["M7", 474.660, 140.0], ["M7", 474.660, 180.0],
  ["M7", 485.460, 20.0], ["M7", 485.460, 60.0], ["M7", 485.460, 100.0], ["M7", 485.460, 140.0], ["M7", 485.460, 180.0], ["M7", 496.260, 20.0],
  ["M7", 496.260, 60.0], ["M7", 496.260, 100.0], ["M7", 496.260, 140.0], ["M7", 496.260, 180.0], ["M7", 507.060, 20.0], ["M7", 507.060, 60.0],
  ["M7", 507.060, 100.0], ["M7", 507.060, 140.0], ["M7", 507.060, 180.0], ["M7", 517.860, 20.0], ["M7", 517.860, 60.0], ["M7", 517.860, 100.0],
  ["M7", 517.860, 140.0], ["M7", 517.860, 180.0], ["M7", 528.660, 20.0], ["M7", 528.660, 60.0], ["M7", 528.660, 100.0], ["M7", 528.660, 140.0],
  ["M7", 528.660, 180.0], ["M7", 539.460, 20.0], ["M7", 539.460, 60.0], ["M7", 539.460, 100.0], ["M7", 539.460, 140.0], ["M7", 539.460, 180.0],
  ["M7", 550.260, 20.0], ["M7", 550.260, 60.0], ["M7", 550.260, 100.0], ["M7", 550.260, 140.0], ["M7", 550.260, 180.0], ["M7", 561.060, 20.0],
  ["M7", 561.060, 60.0], ["M7", 561.060, 100.0], ["M7", 561.060, 140.0], ["M7", 561.060, 180.0], ["M7", 571.860, 20.0], ["M7", 571.860, 60.0],
  ["M7", 571.860, 100.0], ["M7", 571.860, 140.0], ["M7", 571.860, 180.0], ["M7", 582.660, 20.0], ["M7", 582.660, 60.0], ["M7", 582.660, 100.0],
  ["M7", 582.660, 140.0], ["M7", 582.660, 180.0], ["M7", 593.460, 20.0], ["M7", 593.460, 60.0], ["M7", 593.460, 100.0], ["M7", 593.460, 140.0],
  ["M7", 593.460, 180.0], ["M7", 604.260, 20.0], ["M7", 604.260, 60.0], ["M7", 604.260, 100.0], ["M7", 604.260, 140.0], ["M7", 604.260, 180.0],
  ["M7", 615.060, 20.0], ["M7", 615.060, 60.0], ["M7", 615.060, 100.0], ["M7", 615.060, 140.0], ["M7", 615.060, 180.0], ["M7", 625.860, 20.0],
  ["M7", 625.860, 60.0], ["M7", 625.860, 100.0], ["M7", 625.860, 140.0], ["M7", 625.860, 180.0], ["M7", 636.660, 20.0], ["M7", 636.660, 60.0],
  ["M7", 636.660, 100.0], ["M7", 636.660, 140.0], ["M7", 636.660, 180.0], ["M7", 647.460, 20.0], ["M7", 647.460, 60.0], ["M7", 647.460, 100.0],
  ["M7", 647.460, 140.0], ["M7", 647.460, 180.0],
]
sources.VSS = [
  ["M7", 4.860, 40.0], ["M7", 4.860, 80.0], ["M7", 4.860, 120.0], ["M7", 4.860, 160.0], ["M7", 4.860, 200.0], ["M7", 15.660, 40.0],
  ["M7", 15.660, 80.0], ["M7", 15.660, 120.0], ["M7", 15.660, 160.0], ["M7", 15.660, 200.0], ["M7", 26.460, 40.0], ["M7", 26.460, 80.0],
  ["M7", 26.460, 120.0], ["M7", 26.460, 160.0], ["M7", 26.460, 200.0], ["M7", 37.260, 40.0], ["M7", 37.260, 80.0], ["M7", 37.260, 120.0],
  ["M7", 37.260, 160.0], ["M7", 37.260, 200.0], ["M7", 48.060, 40.0], ["M7", 48.060, 80.0], ["M7", 48.060, 120.0], ["M7", 48.060, 160.0],
  ["M7", 48.060, 200.0], ["M7", 58.860, 40.0], ["M7", 58.860, 80.0], ["M7", 58.860, 120.0], ["M7", 58.860, 160.0], ["M7", 58.860, 200.0],
  ["M7", 69.660, 40.0], ["M7", 69.660, 80.0], ["M7", 69.660, 120.0], ["M7", 69.660, 160.0], ["M7", 69.660, 200.0], ["M7", 80.460, 40.0],
  ["M7", 80.460, 80.0], ["M7", 80.460, 120.0], ["M7", 80.460, 160.0], ["M7", 80.460, 200.0], ["M7", 83.024, 120.0], ["M7", 83.024, 160.0],
  ["M7", 83.024, 40.0], ["M7", 83.024, 80.0], ["M7", 91.260, 40.0], ["M7", 91.260, 80.0], ["M7", 91.260, 120.0], ["M7", 91.260, 160.0],
  ["M7", 91.260, 200.0], ["M7", 102.060, 40.0], ["M7", 102.060, 80.0], ["M7", 102.060, 120.0], ["M7", 102.060, 160.0], ["M7", 102.060, 200.0],
  ["M7", 112.860, 40.0], ["M7", 112.860, 80.0], ["M7", 112.860, 120.0], ["M7", 112.860, 160.0], ["M7", 112.860, 200.0], ["M7", 122.448, 40.0],
  ["M7", 122.448, 80.0], ["M7", 122.448, 120.0], ["M7", 122.448, 160.0], ["M7", 123.660, 40.0], ["M7", 123.660, 80.0], ["M7", 123.660, 120.0],
  ["M7", 123.660, 160.0], ["M7", 123.660, 200.0], ["M7", 134.460, 40.0], ["M7", 134.460, 80.0], ["M7", 134.460, 120.0], ["M7", 134.460, 160.0],
  ["M7", 134.460, 200.0], ["M7", 145.260, 40.0], ["M7", 145.260, 80.0], ["M7", 145.260, 120.0], ["M7", 145.260, 160.0], ["M7", 145.260, 200.0],
  ["M7", 156.060, 40.0], ["M7", 156.060, 80.0], ["M7", 156.060, 120.0], ["M7", 156.060, 160.0], ["M7", 156.060, 200.0], ["M7", 166.860, 40.0],
  ["M7", 166.860, 80.0], ["M7", 166.860, 120.0], ["M7", 166.860, 160.0], ["M7", 166.860, 200.0], ["M7", 177.660, 40.0], ["M7", 177.660, 80.0],
  ["M7", 177.660, 120.0], ["M7", 177.660, 160.0], ["M7", 177.660, 200.0], ["M7", 188.460, 40.0], ["M7", 188.460, 80.0], ["M7", 188.460, 120.0],
  ["M7", 188.460, 160.0], ["M7", 188.460, 200.0], ["M7", 199.260, 40.0], ["M7", 199.260, 80.0], ["M7", 199.260, 120.0], ["M7", 199.260, 160.0],
  ["M7", 199.260, 200.0], ["M7", 210.060, 40.0], ["M7", 210.060, 80.0], ["M7", 210.060, 120.0], ["M7", 210.060, 160.0], ["M7", 210.060, 200.0],
  ["M7", 220.860, 40.0], ["M7", 220.860, 80.0], ["M7", 220.860, 120.0], ["M7", 220.860, 160.0], ["M7", 220.860, 200.0], ["M7", 231.660, 40.0],
  ["M7", 231.660, 80.0], ["M7", 231.660, 120.0], ["M7", 231.660, 160.0], ["M7", 231.660, 200.0], ["M7", 242.460, 40.0], ["M7", 242.460, 80.0],
  ["M7", 242.460, 120.0], ["M7", 242.460, 160.0], ["M7", 242.460, 200.0], ["M7", 253.260, 40.0], ["M7", 253.260, 80.0], ["M7", 253.260, 120.0],
  ["M7", 253.260, 160.0], ["M7", 253.260, 200.0], ["M7", 264.060, 40.0], ["M7", 264.060, 80.0], ["M7", 264.060, 120.0], ["M7", 264.060, 160.0],
  ["M7", 264.060, 200.0], ["M7", 274.860, 40.0], ["M7", 274.860, 80.0], ["M7", 274.860, 120.0], ["M7", 274.860, 160.0], ["M7", 274.860, 200.0],
  ["M7", 285.660, 40.0], ["M7", 285.660, 80.0], ["M7", 285.660, 120.0], ["M7", 285.660, 160.0], ["M7", 285.660, 200.0], ["M7", 296.460, 40.0],
  ["M7", 296.460, 80.0], ["M7", 296.460, 120.0], ["M7", 296.460, 160.0], ["M7", 296.460, 200.0], ["M7", 307.260, 40.0], ["M7", 307.260, 80.0],
  ["M7", 307.260, 120.0], ["M7", 307.260, 160.0], ["M7", 307.260, 200.0], ["M7", 318.060, 40.0], ["M7", 318.060, 80.0], ["M7", 318.060, 120.0],
  ["M7", 318.060, 160.0], ["M7", 318.060, 200.0], ["M7", 328.860, 40.0], ["M7", 328.860, 80.0], ["M7", 328.860, 120.0], ["M7", 328.860, 160.0],
  ["M7", 328.860, 200.0], ["M7", 339.660, 40.0], ["M7", 339.660, 80.0], ["M7", 339.660, 120.0], ["M7", 339.660, 160.0], ["M7", 339.660, 200.0],
  ["M7", 350.460, 40.0], ["M7", 350.460, 80.0], ["M7", 350.460, 120.0], ["M7", 350.460, 160.0], ["M7", 350.460, 200.0], ["M7", 361.260, 40.0],
  ["M7", 361.260, 80.0], ["M7", 361.260, 120.0], ["M7", 361.260, 160.0], ["M7", 361.260, 200.0], ["M7", 372.060, 40.0], ["M7", 372.060, 80.0],
  ["M7", 372.060, 120.0], ["M7", 372.060, 160.0], ["M7", 372.060, 200.0], ["M7", 382.860, 40.0], ["M7", 382.860, 80.0], ["M7", 382.860, 120.0],
  ["M7", 382.860, 160.0], ["M7", 382.860, 200.0], ["M7", 393.660, 40.0], ["M7", 393.660, 80.0], ["M7", 393.660, 120.0], ["M7", 393.660, 160.0],
  ["M7", 393.660, 200.0], ["M7", 404.460, 40.0], ["M7", 404.460, 80.0], ["M7", 404.460, 120.0], ["M7", 404.460, 160.0], ["M7", 404.460, 200.0],
  ["M7", 415.260, 40.0], ["M7", 415.260, 80.0], ["M7", 415.260, 120.0], ["M7", 415.260, 160.0], ["M7", 415.260, 200.0], ["M7", 426.060, 40.0],
  ["M7", 426.060, 80.0], ["M7", 426.060, 120.0], ["M7", 426.060, 160.0], ["M7", 426.060, 200.0], ["M7", 436.860, 40.0], ["M7", 436.860, 80.0],
  ["M7", 436.860, 120.0], ["M7", 436.860, 160.0], ["M7", 436.860, 200.0], ["M7", 447.660, 40.0], ["M7", 447.660, 80.0], ["M7", 447.660, 120.0],
  ["M7", 447.660, 160.0], ["M7", 447.660, 200.0], ["M7", 458.460, 40.0], ["M7", 458.460, 80.0], ["M7", 458.460, 120.0], ["M7", 458.460, 160.0],
  ["M7", 458.460, 200.0], ["M7", 469.260, 40.0], ["M7", 469.260, 80.0], ["M7", 469.260, 120.0], ["M7", 469.260, 160.0], ["M7", 469.260, 200.0],
  ["M7", 480.060, 40.0], ["M7", 480.060, 80.0], ["M7", 480.060, 120.0], ["M7", 480.060, 160.0], ["M7", 480.060, 200.0], ["M7", 490.860, 40.0],
  ["M7", 490.860, 80.0], ["M7", 490.860, 120.0], ["M7", 490.860, 160.0], ["M7", 490.860, 200.0], ["M7", 501.660, 40.0], ["M7", 501.660, 80.0],
  ["M7", 501.660, 120.0], ["M7", 501.660, 160.0], ["M7", 501.660, 200.0], ["M7", 512.460, 40.0], ["M7", 512.460, 80.0], ["M7", 512.460, 120.0],
  ["M7", 512.460, 160.0], ["M7", 512.460, 200.0], ["M7", 523.260, 40.0], ["M7", 523.260, 80.0], ["M7", 523.260, 120.0], ["M7", 523.260, 160.0],
  ["M7", 523.260, 200.0], ["M7", 534.060, 40.0], ["M7", 534.060, 80.0], ["M7", 534.060, 120.0], ["M7", 534.060, 160.0], ["M7", 534.060, 200.0],
  ["M7", 544.860, 40.0], ["M7", 544.860, 80.0], ["M7", 544.860, 120.0], ["M7", 544.860, 160.0], ["M7", 544.860, 200.0], ["M7", 555.660, 40.0],
  ["M7", 555.660, 80.0], ["M7", 555.660, 120.0], ["M7", 555.660, 160.0], ["M7", 555.660, 200.0], ["M7", 566.460, 40.0], ["M7", 566.460, 80.0],
  ["M7", 566.460, 120.0], ["M7", 566.460, 160.0], ["M7", 566.460, 200.0], ["M7", 577.260, 40.0], ["M7", 577.260, 80.0], ["M7", 577.260, 120.0],
  ["M7", 577.260, 160.0], ["M7", 577.260, 200.0], ["M7", 588.060, 40.0], ["M7", 588.060, 80.0], ["M7", 588.060, 120.0], ["M7", 588.060, 160.0],
  ["M7", 588.060, 200.0], ["M7", 598.860, 40.0], ["M7", 598.860, 80.0], ["M7", 598.860, 120.0], ["M7", 598.860, 160.0], ["M7", 598.860, 200.0],
  ["M7", 609.660, 40.0], ["M7", 609.660, 80.0], ["M7", 609.660, 120.0], ["M7", 609.660, 160.0], ["M7", 609.660, 200.0], ["M7", 620.460, 40.0],
  ["M7", 620.460, 80.0], ["M7", 620.460, 120.0], ["M7", 620.460, 160.0], ["M7", 620.460, 200.0], ["M7", 631.260, 40.0], ["M7", 631.260, 80.0],
  ["M7", 631.260, 120.0], ["M7", 631.260, 160.0], ["M7", 631.260, 200.0], ["M7", 642.060, 40.0], ["M7", 642.060, 80.0], ["M7", 642.060, 120.0],
  ["M7", 642.060, 160.0], ["M7", 642.060, 200.0], ["M7", 652.860, 40.0], ["M7", 652.860, 80.0], ["M7", 652.860, 120.0], ["M7", 652.860, 160.0],
  ["M7", 652.860, 200.0],
]
