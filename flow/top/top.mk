FLOW_HOME ?= /opt/orfs/flow

TOP_FLOW := flow/top
TOP_BUILD ?= $(CURDIR)/build/top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/zfp_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/zfp_top/base
LANE_VIEWS ?= $(CURDIR)/build/lane/views
LANE_OUTLINE ?= $(CURDIR)/build/lane/outline.txt

# The platform sets DONT_USE_CELLS with '=', so it is given on the command
# line. DFFHQx4 has no scan twin, and the RVT cells are loaded for the SDC's
# port driver alone.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	NUM_CORES=4 \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	LANE_VIEWS=$(LANE_VIEWS) \
	LANE_OUTLINE=$(LANE_OUTLINE)

.PHONY: top-synth top-floorplan top-place top-check top-report top-picture top-cts top-grt top-route top-eco-parasitics \
	top-pdn-eco top-route-eco top-route-eco-edit top-route-eco-route top-route-report top-final top-route-picture top-clean top-r7-column top-r7-row

# synthesis reads the lane's port list only
$(TOP_BUILD)/zfp_lane_ports.sv: rtl/zfp_lane.sv
	mkdir -p $(@D)
	sed -n '/^module zfp_lane$$/,/^);/p' $< > $@
	echo endmodule >> $@

top-synth: $(TOP_BUILD)/zfp_lane_ports.sv
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory -f $(TOP_FLOW)/top.mk top-report top-picture top-check

top-check:
	FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb PLACED_ODB=$(TOP_RESULTS)/3_place.odb \
		openroad -no_splash -no_init -exit scripts/check_top_floorplan.tcl \
		> $(TOP_REPORTS)/check_floorplan.log; \
		status=$$?; cat $(TOP_REPORTS)/check_floorplan.log; exit $$status

top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place \
		TOP_SDC=$(CURDIR)/constraints/zfp_top_func.sdc

# The GUI's save_image writes nothing on this machine, so the picture is
# drawn from the placed instances.
top-picture:
	TOP_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE_BOXES=$(TOP_REPORTS)/top_place.boxes \
		openroad -no_splash -no_init -exit $(TOP_FLOW)/picture.tcl > /dev/null
	python3 $(TOP_FLOW)/picture.py $(TOP_REPORTS)/top_place.boxes $(TOP_REPORTS)/top_place.png

top-cts:
	$(TOP_ORFS) cts

# timing repair on global-route parasitics, then global routing of the
# repaired database afresh, by the project's own stages (see
# flow/top/grt_repair.tcl), then detailed route and filler cells
$(TOP_RESULTS)/4_2_repair.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/grt_repair.tcl RUN_LOG_NAME_STEM=4_2_repair

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_2_repair.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

top-route: top-grt
	$(TOP_ORFS) NUM_CORES=6 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed top, see flow/common/route_eco.mk
# the grid of flow/top/pdn.tcl laid again on the routed top, for a top routed
# on an earlier grid; the ECO then starts from it
top-pdn-eco:
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_before_pdn.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/pdn_eco.tcl RUN_LOG_NAME_STEM=5_3_pdn_eco \
		PDN_ECO_IN=$(TOP_RESULTS)/5_route_before_pdn.odb PDN_ECO_OUT=$(TOP_RESULTS)/5_route.odb
	rm -f $(TOP_RESULTS)/5_route_base.odb

top-route-eco: top-route-eco-edit top-route-eco-route

# sign-off's parasitics of the routed top (top-eco-parasitics)
TOP_ECO_SPEF ?= $(CURDIR)/build/signoff/top_eco_parasitics/parasitics
top-eco-parasitics:
	signoff run signoff/zfp_top.toml --only parasitics -j 4 --out build/signoff/top_eco_parasitics

# func mode alone: its hold edits cover the shift paths too (the same scan
# paths miss hold by the same figure in both modes at sign-off), and are
# undone where they would break func setup, which a shift session cannot see
# (its delay cells on the lanes' scan inputs cost up to 150 ps of func setup)
top-route-eco-edit: ECO_MODES = func
top-route-eco-edit:
	$(call ROUTE_ECO_EDIT,$(TOP_ORFS) NUM_CORES=4 ECO_PRE_EDIT_TCL=$(CURDIR)/$(TOP_FLOW)/eco_port_skew.tcl,$(TOP_RESULTS),$(TOP_REPORTS),top,$(TOP_ECO_SPEF))

top-route-eco-route: ECO_REROUTE_FILE = $(CURDIR)/flow/top/reroute_pins.txt
top-route-eco-route:
	$(call ROUTE_ECO_ROUTE,$(TOP_ORFS) NUM_CORES=8,$(TOP_RESULTS),$(TOP_REPORTS),top)

# timing of a routed database with extracted parasitics, in both modes
TOP_REPORT_STAGE ?= 5_route

top-route-report:
	for mode in func shift; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_route.tcl RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE)_$$mode \
			TOP_REPORT_ODB=$(TOP_RESULTS)/$(TOP_REPORT_STAGE).odb TOP_REPORT_TAG=$(TOP_REPORT_STAGE) \
			TOP_REPORT_SDC=$(CURDIR)/constraints/zfp_top_$$mode.sdc || exit 1; \
	done

# metal fill, final report, final netlist and the GDS with the lanes merged.
# The do- steps, as for the route: the flow's own 'finish' target checks the
# whole chain of files, and the lane's views are among synthesis's inputs, so
# views written again after the top's synthesis (by a lane ECO) would send
# the top back to synthesis.
top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-route-picture:
	klayout -zz -r flow/common/route_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
		-rd png=$(TOP_REPORTS)/top_route.png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects

# feedback sram pin-access trial, one arrangement each
top-r7-column top-r7-row: top-r7-%:
	mkdir -p $(TOP_BUILD)/r7_$*
	python3 $(TOP_FLOW)/r7_trial_netlist.py $(TOP_BUILD)/r7_$*/r7_trial.v
	ARRANGEMENT=$* FLOW_HOME=$(FLOW_HOME) TOP_FLOW=$(TOP_FLOW) TRIAL_DIR=$(TOP_BUILD)/r7_$* \
	  openroad -no_init -exit $(TOP_FLOW)/r7_trial.tcl > $(TOP_BUILD)/r7_$*/r7_trial.log 2>&1 \
	  || (tail -5 $(TOP_BUILD)/r7_$*/r7_trial.log; exit 1)
	grep '^r7:' $(TOP_BUILD)/r7_$*/r7_trial.log
