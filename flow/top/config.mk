export DESIGN_NAME = zfp_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW = $(TOP_ROOT)/flow/top
LANE_VIEWS ?= $(TOP_ROOT)/build/lane/views
export LANE_OUTLINE ?= $(TOP_ROOT)/build/lane/outline.txt
LANE_GDS ?= $(TOP_ROOT)/build/lane/results/asap7/zfp_lane/base/6_final.gds

# synthesis
# The lanes are hardened, so synthesis reads only the port list of zfp_lane,
# which top.mk cuts from its RTL. A black box of the whole RTL would carry the
# lane's elaborated constants as parameters, which OpenROAD can't read.
export SYNTH_HDL_FRONTEND = slang
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(TOP_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/, \
  $(filter-out rtl/zfp_lane%.sv rtl/zfp_sram_2p.sv, $(DESIGN_FILES))) \
  $(WORK_HOME)/zfp_lane_ports.sv
export SYNTH_BLACKBOXES = zfp_lane
# scan_en is left free in the flow's timing, see the SDC
export SCAN_EN_FREE = 1
export SDC_FILE = $(TOP_ROOT)/constraints/zfp_top_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/zfp_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners, each with the lane's own view
# The RVT buffers are loaded only as the SDC's port driver.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/zfp_lane_slow.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/zfp_lane_fast.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
# loaded by the timing ECO alone, for the clock slew limit at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_VIEWS)/zfp_lane_typical.lib \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# floorplan
# The outline is set in PRE_FLOORPLAN_TCL from the lane's abstract.
export SKIP_REPORT_METRICS = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
# Every macro is placed by MACRO_PLACEMENT_TCL. The macro placer that runs
# after it still checks that each one fits with this halo.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export POST_TAPCELL_TCL = $(TOP_FLOW)/post_tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The lanes obstruct M1 to M6, so the placer's congestion estimate counts
# their area as overflowed and its routability passes only cost time.
# Congestion is read at global route instead.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
# Timing-driven placement stopped while it buffered the scan enable
# (RSZ-2008, wire step options empty), and the top keeps about 250 ps of
# setup slack after placement without it.
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl

# clock tree
# The feedback SRAMs leave the clock net while the tree is built, because
# the tree builder would put them on the lanes' macro tree, and get a clock
# buffer each afterwards. Timing repair runs in POST_CTS_TCL once the port
# delays follow the built tree.
# The tree builder is kept from balancing the register tree against the
# lanes' own insertion (the min and max clock tree path of their timing
# views, 222 and 371 ps at SS). With that balancing it put chains of up to
# 26 BUFx24 delay buffers on the register tree and overshot behind the
# clock gates: registers were clocked from 104 ps to 1,428 ps at SS (mean
# 843 ps), hold repair on the tree database added about 19,000 buffers and
# left -132 ps. Without it, on the same placement, registers are clocked
# from 105 to 555 ps (mean 384 ps), the lane pins at 287 to 358 ps, and
# repair met setup (+52.5 ps) and hold (+14.1 ps) with 4,642 hold buffers
# (runs/top_tree_insertion.rst). The lanes' insertion stays in their views'
# arcs, so the paths into and out of the lanes are timed and repaired with it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(TOP_ROOT)/constraints/zfp_top_func.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
# signal wires longer than this (um) are buffered in the second repair on the
# fresh global route (flow/top/global_route.tcl): a BUFx2 hold buffer drove
# 370 ps of wire across the top toward lane 0
export TOP_MAX_WIRE_LENGTH ?= 200

# routing
# Timing is repaired on global-route parasitics in a stage of the project's
# own (flow/top/grt_repair.tcl), with the stock limit of a fifth of the
# design in hold buffers, and the repaired database is routed globally afresh.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_GRT_HOLD_BUFFER_PERCENT = 20

# finishing
# The fakeram has no layout, and the lanes come from their own GDS, in which
# the fake register files are empty cells as well.
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
