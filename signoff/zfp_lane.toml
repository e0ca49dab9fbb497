include = ["signoff/zfp_lane.limits.toml", "signoff/zfp_lane.sources.toml"]
design = "designs/zfp_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# only for the bench, which builds the whole top around the lane
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# A run before routing names its database with -D stage=4_cts.
[vars]
stage = "6_final"

[files]
synth = "build/lane/results/asap7/zfp_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/zfp_lane/base/$stage.odb"
gds = "build/lane/results/asap7/zfp_lane/base/6_final.gds"

# The flow's deck drops a gap under 18 nm on M1 to M3 when one of its edges
# is short; this own deck measures every such gap over the whole layout
# (rules/short_edge_spacing.drc).
[decks]
own = ["rules/short_edge_spacing.drc"]

[[mode]]
name = "func"
sdc = ["constraints/zfp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zfp_lane_shift.sdc"]

# register bus bits that no lane register uses
[[allow]]
what = "constant_output"
names = ["reg_rsp_data[16]", "reg_rsp_data[17]", "reg_rsp_data[18]", "reg_rsp_data[19]", "reg_rsp_data[20]", "reg_rsp_data[21]", "reg_rsp_data[22]", "reg_rsp_data[23]", "reg_rsp_data[24]", "reg_rsp_data[25]", "reg_rsp_data[26]", "reg_rsp_data[27]", "reg_rsp_data[28]", "reg_rsp_data[29]", "reg_rsp_data[30]", "reg_rsp_data[31]"]
reason = "the lane registers are at most 16 bits wide, and the response carries the top's 32-bit register data, whose upper half reads 0"

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[0]", "reg_req_wdata[2]", "reg_req_wdata[4]", "reg_req_wdata[5]", "reg_req_wdata[6]", "reg_req_wdata[7]", "reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "only LANE_STATUS bits 1 and 3 are written (write 1 to clear); bit 2 is the clamp flag's clear in the ECO revision, and the other write data bits have no register behind them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: the flops are swapped for scan flops and stitched into 8 chains after synthesis"

# chain ports on the west and east edges: half of a lane-to-lane cycle each
[[timing.port]]
name = ["tone_in_*", "tone_out_*", "pre_in_*", "pre_out_*"]
modes = ["func"]
input_ns = [0.0, 0.581]
output_ns = [0.0, 0.581]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# spine ports on the north edge: up to 330 um of top-level wire
[[timing.port]]
name = ["core_rst_n", "lane_id*", "pre_rd_*", "reg_req_*", "reg_rsp_*", "tone_credit", "tone_done"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan ports, the clock, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
