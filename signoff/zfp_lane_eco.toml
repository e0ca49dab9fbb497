include = "signoff/zfp_lane.limits.toml"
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
except = ["u_regs.request_clear_clamped$_DFF_P_", "u_regs.sticky_clamped$_SDFF_PN0_", "u_regs._358_", "u_rsqrt._3171_", "u_rsqrt._3172_", "u_rsqrt._3173_", "u_rsqrt._3175_", "u_rsqrt._3176_", "u_rsqrt._3177_", "u_rsqrt._3178_", "u_rsqrt._3179_", "u_rsqrt._3180_", "u_rsqrt._3183_", "u_rsqrt._3184_", "u_rsqrt._3185_", "u_rsqrt._3186_", "u_rsqrt._3187_", "u_rsqrt._3188_", "u_rsqrt._3189_", "u_rsqrt._3200_", "u_rsqrt._3201_", "u_rsqrt._3202_", "u_rsqrt._3203_", "u_rsqrt._3204_", "u_rsqrt._3205_", "u_rsqrt._3206_", "u_rsqrt._3207_", "u_rsqrt._3208_", "u_rsqrt._3209_", "u_rsqrt._3210_", "u_rsqrt._3211_", "u_rsqrt._3212_", "u_rsqrt._3213_", "u_rsqrt._3214_", "u_rsqrt._3215_", "u_rsqrt._3216_", "u_rsqrt._3777_", "u_rsqrt._3778_", "u_rsqrt._3785_", "u_rsqrt._3786_", "u_rsqrt._3788_"]
reason = "the pivot clamp is a functional ECO on the routed lane"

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

# The lane is fed only where the top's M7 straps (10.8 um pitch, the nets
# 5.4 um apart) cross its M6 straps. The points are those of the westmost
# lane beside a 168 um west region. The other lanes see the same grid
# shifted by 1.2 um a lane.
[power]
sources.VDD = [
  ["M6", 7.772, 2.154], ["M6", 18.572, 2.154], ["M6", 29.372, 2.154], ["M6", 40.172, 2.154], ["M6", 50.972, 2.154], ["M6", 61.772, 2.154], ["M6", 72.572, 2.154], ["M6", 83.372, 2.154], ["M6", 94.172, 2.154], ["M6", 104.972, 2.154],
  ["M6", 7.772, 7.554], ["M6", 18.572, 7.554], ["M6", 29.372, 7.554], ["M6", 40.172, 7.554], ["M6", 50.972, 7.554], ["M6", 61.772, 7.554], ["M6", 72.572, 7.554], ["M6", 83.372, 7.554], ["M6", 94.172, 7.554], ["M6", 104.972, 7.554],
  ["M6", 7.772, 12.954], ["M6", 18.572, 12.954], ["M6", 29.372, 12.954], ["M6", 40.172, 12.954], ["M6", 50.972, 12.954], ["M6", 61.772, 12.954], ["M6", 72.572, 12.954], ["M6", 83.372, 12.954], ["M6", 94.172, 12.954], ["M6", 104.972, 12.954],
  ["M6", 7.772, 18.354], ["M6", 18.572, 18.354], ["M6", 29.372, 18.354], ["M6", 40.172, 18.354], ["M6", 50.972, 18.354], ["M6", 61.772, 18.354], ["M6", 72.572, 18.354], ["M6", 83.372, 18.354], ["M6", 94.172, 18.354], ["M6", 104.972, 18.354],
  ["M6", 7.772, 23.754], ["M6", 18.572, 23.754], ["M6", 29.372, 23.754], ["M6", 40.172, 23.754], ["M6", 50.972, 23.754], ["M6", 61.772, 23.754], ["M6", 72.572, 23.754], ["M6", 83.372, 23.754], ["M6", 94.172, 23.754], ["M6", 104.972, 23.754],
  ["M6", 7.772, 29.154], ["M6", 18.572, 29.154], ["M6", 29.372, 29.154], ["M6", 40.172, 29.154], ["M6", 50.972, 29.154], ["M6", 61.772, 29.154], ["M6", 72.572, 29.154], ["M6", 83.372, 29.154], ["M6", 94.172, 29.154], ["M6", 104.972, 29.154],
  ["M6", 7.772, 34.554], ["M6", 18.572, 34.554], ["M6", 29.372, 34.554], ["M6", 40.172, 34.554], ["M6", 50.972, 34.554], ["M6", 61.772, 34.554], ["M6", 72.572, 34.554], ["M6", 83.372, 34.554], ["M6", 94.172, 34.554], ["M6", 104.972, 34.554],
  ["M6", 7.772, 39.954], ["M6", 18.572, 39.954], ["M6", 29.372, 39.954], ["M6", 40.172, 39.954], ["M6", 50.972, 39.954], ["M6", 61.772, 39.954], ["M6", 72.572, 39.954], ["M6", 83.372, 39.954], ["M6", 94.172, 39.954], ["M6", 104.972, 39.954],
  ["M6", 7.772, 45.354], ["M6", 18.572, 45.354], ["M6", 29.372, 45.354], ["M6", 40.172, 45.354], ["M6", 50.972, 45.354], ["M6", 61.772, 45.354], ["M6", 72.572, 45.354], ["M6", 83.372, 45.354], ["M6", 94.172, 45.354], ["M6", 104.972, 45.354],
  ["M6", 7.772, 50.754], ["M6", 18.572, 50.754], ["M6", 29.372, 50.754], ["M6", 40.172, 50.754], ["M6", 50.972, 50.754], ["M6", 61.772, 50.754], ["M6", 72.572, 50.754], ["M6", 83.372, 50.754], ["M6", 94.172, 50.754], ["M6", 104.972, 50.754],
  ["M6", 7.772, 56.154], ["M6", 18.572, 56.154], ["M6", 29.372, 56.154], ["M6", 40.172, 56.154], ["M6", 50.972, 56.154], ["M6", 61.772, 56.154], ["M6", 72.572, 56.154], ["M6", 83.372, 56.154], ["M6", 94.172, 56.154], ["M6", 104.972, 56.154],
  ["M6", 7.772, 61.554], ["M6", 18.572, 61.554], ["M6", 29.372, 61.554], ["M6", 40.172, 61.554], ["M6", 50.972, 61.554], ["M6", 61.772, 61.554], ["M6", 72.572, 61.554], ["M6", 83.372, 61.554], ["M6", 94.172, 61.554], ["M6", 104.972, 61.554],
  ["M6", 7.772, 66.954], ["M6", 18.572, 66.954], ["M6", 29.372, 66.954], ["M6", 40.172, 66.954], ["M6", 50.972, 66.954], ["M6", 61.772, 66.954], ["M6", 72.572, 66.954], ["M6", 83.372, 66.954], ["M6", 94.172, 66.954], ["M6", 104.972, 66.954],
  ["M6", 7.772, 72.354], ["M6", 18.572, 72.354], ["M6", 29.372, 72.354], ["M6", 40.172, 72.354], ["M6", 50.972, 72.354], ["M6", 61.772, 72.354], ["M6", 72.572, 72.354], ["M6", 83.372, 72.354], ["M6", 94.172, 72.354], ["M6", 104.972, 72.354],
  ["M6", 7.772, 77.754], ["M6", 18.572, 77.754], ["M6", 29.372, 77.754], ["M6", 40.172, 77.754], ["M6", 50.972, 77.754], ["M6", 61.772, 77.754], ["M6", 72.572, 77.754], ["M6", 83.372, 77.754], ["M6", 94.172, 77.754], ["M6", 104.972, 77.754],
  ["M6", 7.772, 83.154], ["M6", 18.572, 83.154], ["M6", 29.372, 83.154], ["M6", 40.172, 83.154], ["M6", 50.972, 83.154], ["M6", 61.772, 83.154], ["M6", 72.572, 83.154], ["M6", 83.372, 83.154], ["M6", 94.172, 83.154], ["M6", 104.972, 83.154],
  ["M6", 7.772, 88.554], ["M6", 18.572, 88.554], ["M6", 29.372, 88.554], ["M6", 40.172, 88.554], ["M6", 50.972, 88.554], ["M6", 61.772, 88.554], ["M6", 72.572, 88.554], ["M6", 83.372, 88.554], ["M6", 94.172, 88.554], ["M6", 104.972, 88.554],
  ["M6", 7.772, 93.954], ["M6", 18.572, 93.954], ["M6", 29.372, 93.954], ["M6", 40.172, 93.954], ["M6", 50.972, 93.954], ["M6", 61.772, 93.954], ["M6", 72.572, 93.954], ["M6", 83.372, 93.954], ["M6", 94.172, 93.954], ["M6", 104.972, 93.954],
  ["M6", 7.772, 99.354], ["M6", 18.572, 99.354], ["M6", 29.372, 99.354], ["M6", 40.172, 99.354], ["M6", 50.972, 99.354], ["M6", 61.772, 99.354], ["M6", 72.572, 99.354], ["M6", 83.372, 99.354], ["M6", 94.172, 99.354], ["M6", 104.972, 99.354],
  ["M6", 7.772, 104.754], ["M6", 18.572, 104.754], ["M6", 29.372, 104.754], ["M6", 40.172, 104.754], ["M6", 50.972, 104.754], ["M6", 61.772, 104.754], ["M6", 72.572, 104.754], ["M6", 83.372, 104.754], ["M6", 94.172, 104.754], ["M6", 104.972, 104.754],
  ["M6", 7.772, 110.154], ["M6", 18.572, 110.154], ["M6", 29.372, 110.154], ["M6", 40.172, 110.154], ["M6", 50.972, 110.154], ["M6", 61.772, 110.154], ["M6", 72.572, 110.154], ["M6", 83.372, 110.154], ["M6", 94.172, 110.154], ["M6", 104.972, 110.154],
  ["M6", 7.772, 115.554], ["M6", 18.572, 115.554], ["M6", 29.372, 115.554], ["M6", 40.172, 115.554], ["M6", 50.972, 115.554], ["M6", 61.772, 115.554], ["M6", 72.572, 115.554], ["M6", 83.372, 115.554], ["M6", 94.172, 115.554], ["M6", 104.972, 115.554],
  ["M6", 7.772, 120.954], ["M6", 18.572, 120.954], ["M6", 29.372, 120.954], ["M6", 40.172, 120.954], ["M6", 50.972, 120.954], ["M6", 61.772, 120.954], ["M6", 72.572, 120.954], ["M6", 83.372, 120.954], ["M6", 94.172, 120.954], ["M6", 104.972, 120.954],
  ["M6", 7.772, 126.354], ["M6", 18.572, 126.354], ["M6", 29.372, 126.354], ["M6", 40.172, 126.354], ["M6", 50.972, 126.354], ["M6", 61.772, 126.354], ["M6", 72.572, 126.354], ["M6", 83.372, 126.354], ["M6", 94.172, 126.354], ["M6", 104.972, 126.354],
  ["M6", 7.772, 131.754], ["M6", 18.572, 131.754], ["M6", 29.372, 131.754], ["M6", 40.172, 131.754], ["M6", 50.972, 131.754], ["M6", 61.772, 131.754], ["M6", 72.572, 131.754], ["M6", 83.372, 131.754], ["M6", 94.172, 131.754], ["M6", 104.972, 131.754],
  ["M6", 7.772, 137.154], ["M6", 18.572, 137.154], ["M6", 29.372, 137.154], ["M6", 40.172, 137.154], ["M6", 50.972, 137.154], ["M6", 61.772, 137.154], ["M6", 72.572, 137.154], ["M6", 83.372, 137.154], ["M6", 94.172, 137.154], ["M6", 104.972, 137.154],
  ["M6", 7.772, 142.554], ["M6", 18.572, 142.554], ["M6", 29.372, 142.554], ["M6", 40.172, 142.554], ["M6", 50.972, 142.554], ["M6", 61.772, 142.554], ["M6", 72.572, 142.554], ["M6", 83.372, 142.554], ["M6", 94.172, 142.554], ["M6", 104.972, 142.554],
  ["M6", 7.772, 147.954], ["M6", 18.572, 147.954], ["M6", 29.372, 147.954], ["M6", 40.172, 147.954], ["M6", 50.972, 147.954], ["M6", 61.772, 147.954], ["M6", 72.572, 147.954], ["M6", 83.372, 147.954], ["M6", 94.172, 147.954], ["M6", 104.972, 147.954],
  ["M6", 7.772, 153.354], ["M6", 18.572, 153.354], ["M6", 29.372, 153.354], ["M6", 40.172, 153.354], ["M6", 50.972, 153.354], ["M6", 61.772, 153.354], ["M6", 72.572, 153.354], ["M6", 83.372, 153.354], ["M6", 94.172, 153.354], ["M6", 104.972, 153.354],
  ["M6", 7.772, 158.754], ["M6", 18.572, 158.754], ["M6", 29.372, 158.754], ["M6", 40.172, 158.754], ["M6", 50.972, 158.754], ["M6", 61.772, 158.754], ["M6", 72.572, 158.754], ["M6", 83.372, 158.754], ["M6", 94.172, 158.754], ["M6", 104.972, 158.754],
  ["M6", 7.772, 164.154], ["M6", 18.572, 164.154], ["M6", 29.372, 164.154], ["M6", 40.172, 164.154], ["M6", 50.972, 164.154], ["M6", 61.772, 164.154], ["M6", 72.572, 164.154], ["M6", 83.372, 164.154], ["M6", 94.172, 164.154], ["M6", 104.972, 164.154],
  ["M6", 7.772, 169.554], ["M6", 18.572, 169.554], ["M6", 29.372, 169.554], ["M6", 40.172, 169.554], ["M6", 50.972, 169.554], ["M6", 61.772, 169.554], ["M6", 72.572, 169.554], ["M6", 83.372, 169.554], ["M6", 94.172, 169.554], ["M6", 104.972, 169.554],
  ["M6", 7.772, 174.954], ["M6", 18.572, 174.954], ["M6", 29.372, 174.954], ["M6", 40.172, 174.954], ["M6", 50.972, 174.954], ["M6", 61.772, 174.954], ["M6", 72.572, 174.954], ["M6", 83.372, 174.954], ["M6", 94.172, 174.954], ["M6", 104.972, 174.954],
  ["M6", 7.772, 180.354], ["M6", 18.572, 180.354], ["M6", 29.372, 180.354], ["M6", 40.172, 180.354], ["M6", 50.972, 180.354], ["M6", 61.772, 180.354], ["M6", 72.572, 180.354], ["M6", 83.372, 180.354], ["M6", 94.172, 180.354], ["M6", 104.972, 180.354],
  ["M6", 7.772, 185.754], ["M6", 18.572, 185.754], ["M6", 29.372, 185.754], ["M6", 40.172, 185.754], ["M6", 50.972, 185.754], ["M6", 61.772, 185.754], ["M6", 72.572, 185.754], ["M6", 83.372, 185.754], ["M6", 94.172, 185.754], ["M6", 104.972, 185.754],
  ["M6", 7.772, 191.154], ["M6", 18.572, 191.154], ["M6", 29.372, 191.154], ["M6", 40.172, 191.154], ["M6", 50.972, 191.154], ["M6", 61.772, 191.154], ["M6", 72.572, 191.154], ["M6", 83.372, 191.154], ["M6", 94.172, 191.154], ["M6", 104.972, 191.154],
  ["M6", 7.772, 196.554], ["M6", 18.572, 196.554], ["M6", 29.372, 196.554], ["M6", 40.172, 196.554], ["M6", 50.972, 196.554], ["M6", 61.772, 196.554], ["M6", 72.572, 196.554], ["M6", 83.372, 196.554], ["M6", 94.172, 196.554], ["M6", 104.972, 196.554],
  ["M6", 7.772, 201.954], ["M6", 18.572, 201.954], ["M6", 29.372, 201.954], ["M6", 40.172, 201.954], ["M6", 50.972, 201.954], ["M6", 61.772, 201.954], ["M6", 72.572, 201.954], ["M6", 83.372, 201.954], ["M6", 94.172, 201.954], ["M6", 104.972, 201.954],
  ["M6", 7.772, 207.354], ["M6", 18.572, 207.354], ["M6", 29.372, 207.354], ["M6", 40.172, 207.354], ["M6", 50.972, 207.354], ["M6", 61.772, 207.354], ["M6", 72.572, 207.354], ["M6", 83.372, 207.354], ["M6", 94.172, 207.354], ["M6", 104.972, 207.354],
]
sources.VSS = [
  ["M6", 2.372, 1.770], ["M6", 13.172, 1.770], ["M6", 23.972, 1.770], ["M6", 34.772, 1.770], ["M6", 45.572, 1.770], ["M6", 56.372, 1.770], ["M6", 67.172, 1.770], ["M6", 77.972, 1.770], ["M6", 88.772, 1.770], ["M6", 99.572, 1.770], ["M6", 110.372, 1.770],
  ["M6", 2.372, 7.170], ["M6", 13.172, 7.170], ["M6", 23.972, 7.170], ["M6", 34.772, 7.170], ["M6", 45.572, 7.170], ["M6", 56.372, 7.170], ["M6", 67.172, 7.170], ["M6", 77.972, 7.170], ["M6", 88.772, 7.170], ["M6", 99.572, 7.170], ["M6", 110.372, 7.170],
  ["M6", 2.372, 12.570], ["M6", 13.172, 12.570], ["M6", 23.972, 12.570], ["M6", 34.772, 12.570], ["M6", 45.572, 12.570], ["M6", 56.372, 12.570], ["M6", 67.172, 12.570], ["M6", 77.972, 12.570], ["M6", 88.772, 12.570], ["M6", 99.572, 12.570], ["M6", 110.372, 12.570],
  ["M6", 2.372, 17.970], ["M6", 13.172, 17.970], ["M6", 23.972, 17.970], ["M6", 34.772, 17.970], ["M6", 45.572, 17.970], ["M6", 56.372, 17.970], ["M6", 67.172, 17.970], ["M6", 77.972, 17.970], ["M6", 88.772, 17.970], ["M6", 99.572, 17.970], ["M6", 110.372, 17.970],
  ["M6", 2.372, 23.370], ["M6", 13.172, 23.370], ["M6", 23.972, 23.370], ["M6", 34.772, 23.370], ["M6", 45.572, 23.370], ["M6", 56.372, 23.370], ["M6", 67.172, 23.370], ["M6", 77.972, 23.370], ["M6", 88.772, 23.370], ["M6", 99.572, 23.370], ["M6", 110.372, 23.370],
  ["M6", 2.372, 28.770], ["M6", 13.172, 28.770], ["M6", 23.972, 28.770], ["M6", 34.772, 28.770], ["M6", 45.572, 28.770], ["M6", 56.372, 28.770], ["M6", 67.172, 28.770], ["M6", 77.972, 28.770], ["M6", 88.772, 28.770], ["M6", 99.572, 28.770], ["M6", 110.372, 28.770],
  ["M6", 2.372, 34.170], ["M6", 13.172, 34.170], ["M6", 23.972, 34.170], ["M6", 34.772, 34.170], ["M6", 45.572, 34.170], ["M6", 56.372, 34.170], ["M6", 67.172, 34.170], ["M6", 77.972, 34.170], ["M6", 88.772, 34.170], ["M6", 99.572, 34.170], ["M6", 110.372, 34.170],
  ["M6", 2.372, 39.570], ["M6", 13.172, 39.570], ["M6", 23.972, 39.570], ["M6", 34.772, 39.570], ["M6", 45.572, 39.570], ["M6", 56.372, 39.570], ["M6", 67.172, 39.570], ["M6", 77.972, 39.570], ["M6", 88.772, 39.570], ["M6", 99.572, 39.570], ["M6", 110.372, 39.570],
  ["M6", 2.372, 44.970], ["M6", 13.172, 44.970], ["M6", 23.972, 44.970], ["M6", 34.772, 44.970], ["M6", 45.572, 44.970], ["M6", 56.372, 44.970], ["M6", 67.172, 44.970], ["M6", 77.972, 44.970], ["M6", 88.772, 44.970], ["M6", 99.572, 44.970], ["M6", 110.372, 44.970],
  ["M6", 2.372, 50.370], ["M6", 13.172, 50.370], ["M6", 23.972, 50.370], ["M6", 34.772, 50.370], ["M6", 45.572, 50.370], ["M6", 56.372, 50.370], ["M6", 67.172, 50.370], ["M6", 77.972, 50.370], ["M6", 88.772, 50.370], ["M6", 99.572, 50.370], ["M6", 110.372, 50.370],
  ["M6", 2.372, 55.770], ["M6", 13.172, 55.770], ["M6", 23.972, 55.770], ["M6", 34.772, 55.770], ["M6", 45.572, 55.770], ["M6", 56.372, 55.770], ["M6", 67.172, 55.770], ["M6", 77.972, 55.770], ["M6", 88.772, 55.770], ["M6", 99.572, 55.770], ["M6", 110.372, 55.770],
  ["M6", 2.372, 61.170], ["M6", 13.172, 61.170], ["M6", 23.972, 61.170], ["M6", 34.772, 61.170], ["M6", 45.572, 61.170], ["M6", 56.372, 61.170], ["M6", 67.172, 61.170], ["M6", 77.972, 61.170], ["M6", 88.772, 61.170], ["M6", 99.572, 61.170], ["M6", 110.372, 61.170],
  ["M6", 2.372, 66.570], ["M6", 13.172, 66.570], ["M6", 23.972, 66.570], ["M6", 34.772, 66.570], ["M6", 45.572, 66.570], ["M6", 56.372, 66.570], ["M6", 67.172, 66.570], ["M6", 77.972, 66.570], ["M6", 88.772, 66.570], ["M6", 99.572, 66.570], ["M6", 110.372, 66.570],
  ["M6", 2.372, 71.970], ["M6", 13.172, 71.970], ["M6", 23.972, 71.970], ["M6", 34.772, 71.970], ["M6", 45.572, 71.970], ["M6", 56.372, 71.970], ["M6", 67.172, 71.970], ["M6", 77.972, 71.970], ["M6", 88.772, 71.970], ["M6", 99.572, 71.970], ["M6", 110.372, 71.970],
  ["M6", 2.372, 77.370], ["M6", 13.172, 77.370], ["M6", 23.972, 77.370], ["M6", 34.772, 77.370], ["M6", 45.572, 77.370], ["M6", 56.372, 77.370], ["M6", 67.172, 77.370], ["M6", 77.972, 77.370], ["M6", 88.772, 77.370], ["M6", 99.572, 77.370], ["M6", 110.372, 77.370],
  ["M6", 2.372, 82.770], ["M6", 13.172, 82.770], ["M6", 23.972, 82.770], ["M6", 34.772, 82.770], ["M6", 45.572, 82.770], ["M6", 56.372, 82.770], ["M6", 67.172, 82.770], ["M6", 77.972, 82.770], ["M6", 88.772, 82.770], ["M6", 99.572, 82.770], ["M6", 110.372, 82.770],
  ["M6", 2.372, 88.170], ["M6", 13.172, 88.170], ["M6", 23.972, 88.170], ["M6", 34.772, 88.170], ["M6", 45.572, 88.170], ["M6", 56.372, 88.170], ["M6", 67.172, 88.170], ["M6", 77.972, 88.170], ["M6", 88.772, 88.170], ["M6", 99.572, 88.170], ["M6", 110.372, 88.170],
  ["M6", 2.372, 93.570], ["M6", 13.172, 93.570], ["M6", 23.972, 93.570], ["M6", 34.772, 93.570], ["M6", 45.572, 93.570], ["M6", 56.372, 93.570], ["M6", 67.172, 93.570], ["M6", 77.972, 93.570], ["M6", 88.772, 93.570], ["M6", 99.572, 93.570], ["M6", 110.372, 93.570],
  ["M6", 2.372, 98.970], ["M6", 13.172, 98.970], ["M6", 23.972, 98.970], ["M6", 34.772, 98.970], ["M6", 45.572, 98.970], ["M6", 56.372, 98.970], ["M6", 67.172, 98.970], ["M6", 77.972, 98.970], ["M6", 88.772, 98.970], ["M6", 99.572, 98.970], ["M6", 110.372, 98.970],
  ["M6", 2.372, 104.370], ["M6", 13.172, 104.370], ["M6", 23.972, 104.370], ["M6", 34.772, 104.370], ["M6", 45.572, 104.370], ["M6", 56.372, 104.370], ["M6", 67.172, 104.370], ["M6", 77.972, 104.370], ["M6", 88.772, 104.370], ["M6", 99.572, 104.370], ["M6", 110.372, 104.370],
  ["M6", 2.372, 109.770], ["M6", 13.172, 109.770], ["M6", 23.972, 109.770], ["M6", 34.772, 109.770], ["M6", 45.572, 109.770], ["M6", 56.372, 109.770], ["M6", 67.172, 109.770], ["M6", 77.972, 109.770], ["M6", 88.772, 109.770], ["M6", 99.572, 109.770], ["M6", 110.372, 109.770],
  ["M6", 2.372, 115.170], ["M6", 13.172, 115.170], ["M6", 23.972, 115.170], ["M6", 34.772, 115.170], ["M6", 45.572, 115.170], ["M6", 56.372, 115.170], ["M6", 67.172, 115.170], ["M6", 77.972, 115.170], ["M6", 88.772, 115.170], ["M6", 99.572, 115.170], ["M6", 110.372, 115.170],
  ["M6", 2.372, 120.570], ["M6", 13.172, 120.570], ["M6", 23.972, 120.570], ["M6", 34.772, 120.570], ["M6", 45.572, 120.570], ["M6", 56.372, 120.570], ["M6", 67.172, 120.570], ["M6", 77.972, 120.570], ["M6", 88.772, 120.570], ["M6", 99.572, 120.570], ["M6", 110.372, 120.570],
  ["M6", 2.372, 125.970], ["M6", 13.172, 125.970], ["M6", 23.972, 125.970], ["M6", 34.772, 125.970], ["M6", 45.572, 125.970], ["M6", 56.372, 125.970], ["M6", 67.172, 125.970], ["M6", 77.972, 125.970], ["M6", 88.772, 125.970], ["M6", 99.572, 125.970], ["M6", 110.372, 125.970],
  ["M6", 2.372, 131.370], ["M6", 13.172, 131.370], ["M6", 23.972, 131.370], ["M6", 34.772, 131.370], ["M6", 45.572, 131.370], ["M6", 56.372, 131.370], ["M6", 67.172, 131.370], ["M6", 77.972, 131.370], ["M6", 88.772, 131.370], ["M6", 99.572, 131.370], ["M6", 110.372, 131.370],
  ["M6", 2.372, 136.770], ["M6", 13.172, 136.770], ["M6", 23.972, 136.770], ["M6", 34.772, 136.770], ["M6", 45.572, 136.770], ["M6", 56.372, 136.770], ["M6", 67.172, 136.770], ["M6", 77.972, 136.770], ["M6", 88.772, 136.770], ["M6", 99.572, 136.770], ["M6", 110.372, 136.770],
  ["M6", 2.372, 142.170], ["M6", 13.172, 142.170], ["M6", 23.972, 142.170], ["M6", 34.772, 142.170], ["M6", 45.572, 142.170], ["M6", 56.372, 142.170], ["M6", 67.172, 142.170], ["M6", 77.972, 142.170], ["M6", 88.772, 142.170], ["M6", 99.572, 142.170], ["M6", 110.372, 142.170],
  ["M6", 2.372, 147.570], ["M6", 13.172, 147.570], ["M6", 23.972, 147.570], ["M6", 34.772, 147.570], ["M6", 45.572, 147.570], ["M6", 56.372, 147.570], ["M6", 67.172, 147.570], ["M6", 77.972, 147.570], ["M6", 88.772, 147.570], ["M6", 99.572, 147.570], ["M6", 110.372, 147.570],
  ["M6", 2.372, 152.970], ["M6", 13.172, 152.970], ["M6", 23.972, 152.970], ["M6", 34.772, 152.970], ["M6", 45.572, 152.970], ["M6", 56.372, 152.970], ["M6", 67.172, 152.970], ["M6", 77.972, 152.970], ["M6", 88.772, 152.970], ["M6", 99.572, 152.970], ["M6", 110.372, 152.970],
  ["M6", 2.372, 158.370], ["M6", 13.172, 158.370], ["M6", 23.972, 158.370], ["M6", 34.772, 158.370], ["M6", 45.572, 158.370], ["M6", 56.372, 158.370], ["M6", 67.172, 158.370], ["M6", 77.972, 158.370], ["M6", 88.772, 158.370], ["M6", 99.572, 158.370], ["M6", 110.372, 158.370],
  ["M6", 2.372, 163.770], ["M6", 13.172, 163.770], ["M6", 23.972, 163.770], ["M6", 34.772, 163.770], ["M6", 45.572, 163.770], ["M6", 56.372, 163.770], ["M6", 67.172, 163.770], ["M6", 77.972, 163.770], ["M6", 88.772, 163.770], ["M6", 99.572, 163.770], ["M6", 110.372, 163.770],
  ["M6", 2.372, 169.170], ["M6", 13.172, 169.170], ["M6", 23.972, 169.170], ["M6", 34.772, 169.170], ["M6", 45.572, 169.170], ["M6", 56.372, 169.170], ["M6", 67.172, 169.170], ["M6", 77.972, 169.170], ["M6", 88.772, 169.170], ["M6", 99.572, 169.170], ["M6", 110.372, 169.170],
  ["M6", 2.372, 174.570], ["M6", 13.172, 174.570], ["M6", 23.972, 174.570], ["M6", 34.772, 174.570], ["M6", 45.572, 174.570], ["M6", 56.372, 174.570], ["M6", 67.172, 174.570], ["M6", 77.972, 174.570], ["M6", 88.772, 174.570], ["M6", 99.572, 174.570], ["M6", 110.372, 174.570],
  ["M6", 2.372, 179.970], ["M6", 13.172, 179.970], ["M6", 23.972, 179.970], ["M6", 34.772, 179.970], ["M6", 45.572, 179.970], ["M6", 56.372, 179.970], ["M6", 67.172, 179.970], ["M6", 77.972, 179.970], ["M6", 88.772, 179.970], ["M6", 99.572, 179.970], ["M6", 110.372, 179.970],
  ["M6", 2.372, 185.370], ["M6", 13.172, 185.370], ["M6", 23.972, 185.370], ["M6", 34.772, 185.370], ["M6", 45.572, 185.370], ["M6", 56.372, 185.370], ["M6", 67.172, 185.370], ["M6", 77.972, 185.370], ["M6", 88.772, 185.370], ["M6", 99.572, 185.370], ["M6", 110.372, 185.370],
  ["M6", 2.372, 190.770], ["M6", 13.172, 190.770], ["M6", 23.972, 190.770], ["M6", 34.772, 190.770], ["M6", 45.572, 190.770], ["M6", 56.372, 190.770], ["M6", 67.172, 190.770], ["M6", 77.972, 190.770], ["M6", 88.772, 190.770], ["M6", 99.572, 190.770], ["M6", 110.372, 190.770],
  ["M6", 2.372, 196.170], ["M6", 13.172, 196.170], ["M6", 23.972, 196.170], ["M6", 34.772, 196.170], ["M6", 45.572, 196.170], ["M6", 56.372, 196.170], ["M6", 67.172, 196.170], ["M6", 77.972, 196.170], ["M6", 88.772, 196.170], ["M6", 99.572, 196.170], ["M6", 110.372, 196.170],
  ["M6", 2.372, 201.570], ["M6", 13.172, 201.570], ["M6", 23.972, 201.570], ["M6", 34.772, 201.570], ["M6", 45.572, 201.570], ["M6", 56.372, 201.570], ["M6", 67.172, 201.570], ["M6", 77.972, 201.570], ["M6", 88.772, 201.570], ["M6", 99.572, 201.570], ["M6", 110.372, 201.570],
  ["M6", 2.372, 206.970], ["M6", 13.172, 206.970], ["M6", 23.972, 206.970], ["M6", 34.772, 206.970], ["M6", 45.572, 206.970], ["M6", 56.372, 206.970], ["M6", 67.172, 206.970], ["M6", 77.972, 206.970], ["M6", 88.772, 206.970], ["M6", 99.572, 206.970], ["M6", 110.372, 206.970],
]
