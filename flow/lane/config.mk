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
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/post_detail_place.tcl
