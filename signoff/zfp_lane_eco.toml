include = ["signoff/zfp_lane.limits.toml", "signoff/zfp_lane.sources.toml"]
design = "designs/zfp_lane.json"

# Run from the patched copy (make eco-tree), whose bench reads the patched
# cases. The ECO lane's files lie beside the copy, in build/eco/lane.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# only for the bench, which builds the whole top around the lane
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# A run on an earlier ECO stage names it with -D variant=3_place -D stage=3_place.
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "../lane/synth/results/asap7/zfp_lane/base/1_2_yosys.v"
odb = "../lane/results/asap7/zfp_lane/$variant/$stage.odb"
gds = "../lane/results/asap7/zfp_lane/base/6_final.gds"

[frozen]
start = "../lane/start/$stage.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# written by make eco-frozen-except (eco/frozen_except.py) from the ECO's cell report
except = ["u_regs.request_clear_clamped$_DFF_P_", "u_regs.sticky_clamped$_SDFF_PN0_", "hold14245", "u_regs._358_", "u_rsqrt._3171_", "u_rsqrt._3172_", "u_rsqrt._3173_", "u_rsqrt._3175_", "u_rsqrt._3176_", "u_rsqrt._3177_", "u_rsqrt._3178_", "u_rsqrt._3179_", "u_rsqrt._3180_", "u_rsqrt._3183_", "u_rsqrt._3184_", "u_rsqrt._3185_", "u_rsqrt._3186_", "u_rsqrt._3187_", "u_rsqrt._3188_", "u_rsqrt._3189_", "u_rsqrt._3200_", "u_rsqrt._3201_", "u_rsqrt._3202_", "u_rsqrt._3203_", "u_rsqrt._3204_", "u_rsqrt._3205_", "u_rsqrt._3206_", "u_rsqrt._3207_", "u_rsqrt._3208_", "u_rsqrt._3209_", "u_rsqrt._3210_", "u_rsqrt._3211_", "u_rsqrt._3212_", "u_rsqrt._3213_", "u_rsqrt._3214_", "u_rsqrt._3215_", "u_rsqrt._3216_", "u_rsqrt._3777_", "u_rsqrt._3778_", "u_rsqrt._3785_", "u_rsqrt._3786_", "u_rsqrt._3788_"]
reason = "the pivot clamp is a functional ECO on the routed lane"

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
names = ["reg_req_wdata[0]", "reg_req_wdata[4]", "reg_req_wdata[5]", "reg_req_wdata[6]", "reg_req_wdata[7]", "reg_req_wdata[8]", "reg_req_wdata[9]", "reg_req_wdata[10]", "reg_req_wdata[11]", "reg_req_wdata[12]", "reg_req_wdata[13]", "reg_req_wdata[14]", "reg_req_wdata[15]", "reg_req_wdata[16]", "reg_req_wdata[17]", "reg_req_wdata[18]", "reg_req_wdata[19]", "reg_req_wdata[20]", "reg_req_wdata[21]", "reg_req_wdata[22]", "reg_req_wdata[23]", "reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "only LANE_STATUS bits 1, 2 and 3 are written (write 1 to clear), and the other write data bits have no register behind them"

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
