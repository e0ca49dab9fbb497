export DESIGN_NAME = zfp_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TOP_FLOW = $(TOP_ROOT)/flow/top
LANE_VIEWS ?= $(TOP_ROOT)/build/lane/views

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
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/pre_detail_place.tcl
