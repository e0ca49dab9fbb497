# The block's hand-off views of each revision, from its final database: the
# timing model at SS and FF (one corner a session) and the abstract LEF
# (flow/handoff/block_views.tcl), and the SDC of each mode written out as
# plain SDC with numbers (flow/handoff/write_sdc.tcl); then the check that
# every view that the integration notes list is there and that each SDC
# loads in a plain sta session (flow/handoff/check_handoff.py). The lane's
# own views come from lane-views and eco-lane-views.

.PHONY: handoff-top handoff-eco-top

# $(1) the flow's make for the top, $(2) its results, $(3) views folder,
# $(4) the lane's results, $(5) the lane's views, $(6) revision
define HANDOFF_BLOCK
	for corner in slow fast; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff/block_views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner \
			CORNERS=$$corner HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SDC=$(CURDIR)/constraints/zfp_top_func.sdc \
			HANDOFF_VIEWS=$(3) || exit 1; \
	done
	for mode in func shift; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
			CORNERS='slow typical fast' HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SDC=$(CURDIR)/constraints/zfp_top_$$mode.sdc \
			HANDOFF_OUT=$(3)/zfp_top_$$mode.sdc HANDOFF_LIBS=$(3)/check_libs.txt || exit 1; \
	done
	python3 flow/handoff/check_handoff.py $(6) $(2) $(3) $(4) $(5)
endef

handoff-top:
	$(call HANDOFF_BLOCK,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_BUILD)/views,$(LANE_RESULTS),$(LANE_VIEWS),base)

# The ECO revision: the frozen top's database with the ECO lane's views
handoff-eco-top:
	$(call HANDOFF_BLOCK,$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
		WORK_HOME=$(ECO_TOP) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEWS=$(ECO_LANE)/views \
		LANE_OUTLINE=$(LANE_OUTLINE),$(ECO_TOP_RESULTS),$(ECO_TOP)/views,$(ECO_LANE_RESULTS),$(ECO_LANE)/views,eco)

# scan_en timed in the shift mode: every pin that scan_en drives ends a
# timed setup and hold path from it (tests/scan_en/scan_en_timing.tcl), on
# each level of each revision. The functional mode holds scan_en at 0, so
# it has no such path there.
SCAN_EN_STAGE ?= 6_final
SCAN_EN_RUN = run RUN_SCRIPT=$(CURDIR)/tests/scan_en/scan_en_timing.tcl SCAN_EN_MODE=shift
SCAN_EN_LANE_SDC ?= $(CURDIR)/constraints/zfp_lane_shift.sdc
SCAN_EN_TOP_SDC ?= $(CURDIR)/constraints/zfp_top_shift.sdc
SCAN_EN_TAG ?= $(SCAN_EN_STAGE)

.PHONY: scan-en-timing scan-en-timing-lane scan-en-timing-top scan-en-timing-eco-lane scan-en-timing-eco-top

scan-en-timing: scan-en-timing-lane scan-en-timing-top scan-en-timing-eco-lane scan-en-timing-eco-top

scan-en-timing-lane:
	$(LANE_ORFS) $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_timing_$(SCAN_EN_TAG) \
		SCAN_EN_DB=$(LANE_RESULTS)/$(SCAN_EN_STAGE).odb SCAN_EN_SDC=$(SCAN_EN_LANE_SDC)

scan-en-timing-top:
	$(TOP_ORFS) $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_timing_$(SCAN_EN_TAG) \
		SCAN_EN_DB=$(TOP_RESULTS)/$(SCAN_EN_STAGE).odb SCAN_EN_SDC=$(SCAN_EN_TOP_SDC)

scan-en-timing-eco-lane:
	$(ECO_ORFS) WORK_HOME=$(ECO_LANE) $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_timing \
		SCAN_EN_DB=$(ECO_LANE_RESULTS)/6_final.odb SCAN_EN_SDC=$(SCAN_EN_LANE_SDC)

scan-en-timing-eco-top:
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
		WORK_HOME=$(ECO_TOP) NUM_CORES=4 DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEWS=$(ECO_LANE)/views \
		LANE_OUTLINE=$(LANE_OUTLINE) $(SCAN_EN_RUN) RUN_LOG_NAME_STEM=scan_en_timing \
		SCAN_EN_DB=$(ECO_TOP_RESULTS)/6_final.odb SCAN_EN_SDC=$(SCAN_EN_TOP_SDC)
