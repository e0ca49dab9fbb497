export DESIGN_NAME = zfp_lane
export PLATFORM = asap7
export SKIP_REPORT_METRICS = 1

LANE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
LANE_FLOW = $(LANE_ROOT)/flow/lane

# synthesis
# LANE_RTL on the command line builds a copy of rtl/ in place of the tree.
LANE_RTL ?= $(LANE_ROOT)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(LANE_RTL)/zfp_pkg.sv \
                       $(LANE_RTL)/zfp_program_pkg.sv \
                       $(LANE_RTL)/zfp_clock_gate.sv \
                       $(LANE_RTL)/zfp_sram_2p.sv \
                       $(sort $(wildcard $(LANE_RTL)/zfp_lane*.sv))
# scan_en is left free in the flow's timing, see the SDC
export SCAN_EN_FREE = 1
export SDC_FILE = $(LANE_ROOT)/constraints/zfp_lane_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# corners
# The RVT buffers are loaded only for the SDC's port driver.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# At 0.60 the register file packed densely between large empty areas, and
# global routing could not clear M3 and M5 there (78 congested cells after
# 20 extra iterations). At 0.54 the cells spread closer to the core's 50%.
export PLACE_DENSITY = 0.54
# The routability mode stays on (the flow's default). It packs the register
# file into a ring (19 to 40% of cell area inside, up to 79% at the edges),
# and without it global routing left 70 overflows instead of 86 on 5.6% less
# wire; but the detailed router then ended pass 8 with 9,047 violations
# against 731 with the mode on (runs/lane_routability.rst).
# partial blockage west of the west SRAM column's pin channel, see
# flow/lane/macros.tcl
export LANE_PIN_BAND_DENSITY ?= 0.40
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_detail_place.tcl

# clock tree
# Timing is repaired in POST_CTS_TCL, once the port delays have been read
# against the built tree. SDC_FILE is no longer set there.
export LANE_FUNC_SDC = $(LANE_ROOT)/constraints/zfp_lane_func.sdc
export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export LANE_CLOCK_GATE = ICGx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export LANE_HOLD_BUFFER_PERCENT = 9
# Wires longer than this (um) are buffered in the repair on global-route
# parasitics, see flow/lane/grt_repair.tcl. At 100 um the repaired lane kept
# its global-route overflow (86, against 87) and read 29 ps more setup slack
# at global route (runs/route_eco.rst).
export LANE_MAX_WIRE_LENGTH ?= 100

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl
# Overflow left after ten extra iterations, one or two tracks in a few dozen
# cells next to the SRAM columns, is left to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
# The incremental route after the repair that follows global routing does
# not take that allowance, and stopped with GRT-0232 after 45 minutes. Timing
# is repaired after the tree, and the routed lane is judged by sign-off.
export SKIP_INCREMENTAL_REPAIR = 1

# finish
# The fake register files have no layout.
export GDS_ALLOW_EMPTY = fakeregfile.*
