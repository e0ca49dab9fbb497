FLOW_HOME ?= /opt/orfs/flow

LANE_BUILD = $(CURDIR)/build/lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/zfp_lane/base
LANE_REPORTS = $(LANE_BUILD)/reports/asap7/zfp_lane/base

# The flow's own makefile is not safe under -j, so its runs take -j1 even
# when the caller runs in parallel.
# The platform sets DONT_USE_CELLS with '=', so it is given on the command
# line. DFFHQx4 has no scan twin, and the RVT cells are loaded only for the
# SDC's port driver.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

LANE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	NUM_CORES=6 \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

LANE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-cts lane-cts-trial lane-grt lane-route lane-route-more lane-route-repair lane-route-eco lane-route-eco-edit lane-route-eco-route lane-route-eco-swap lane-eco-parasitics lane-route-final lane-final lane-gds-names lane-report lane-picture \
	lane-views lane-early lane-signoff lane-clean lane-route-picture

lane-synth:
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-place: lane-floorplan
	$(LANE_ORFS) place
	$(MAKE) --no-print-directory lane-check

lane-check:
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=check_func \
		LANE_MODE=func LANE_SDC=$(CURDIR)/constraints/zfp_lane_func.sdc
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=check_shift \
		LANE_MODE=shift LANE_SDC=$(CURDIR)/constraints/zfp_lane_shift.sdc
	FLOORPLAN_ODB=$(LANE_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(LANE_RESULTS)/3_place.odb \
		SCAN_CHAINS=$(LANE_RESULTS)/scan_chains.txt \
		openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# the clock tree repairs timing and hold in POST_CTS_TCL
lane-cts:
	$(LANE_ORFS) cts

# one trial of tree settings on the placed database, without repair
LANE_CTS_TRIAL ?= base
LANE_CTS_TRIAL_ARGS ?= -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
LANE_ICG_MASTER ?=
# LANE_CTS_TRUNK names a script that builds a trunk before the tree (see
# flow/lane/clock_trunk.tcl)
LANE_CTS_TRUNK ?=
LANE_CTS_TRIAL_CORES ?= 6

lane-cts-trial:
	$(LANE_ORFS) NUM_CORES=$(LANE_CTS_TRIAL_CORES) run RUN_SCRIPT=$(CURDIR)/flow/lane/cts_trial.tcl RUN_LOG_NAME_STEM=cts_trial_$(LANE_CTS_TRIAL) \
		LANE_CTS_TRIAL_NAME=$(LANE_CTS_TRIAL) LANE_CTS_TRIAL_ARGS='$(LANE_CTS_TRIAL_ARGS)' LANE_ICG_MASTER=$(LANE_ICG_MASTER) \
		LANE_CTS_TRUNK=$(abspath $(LANE_CTS_TRUNK))

# timing repair on global-route parasitics, then global routing of the
# repaired database, both by the project's own stages, see
# flow/lane/grt_repair.tcl and flow/lane/global_route.tcl
$(LANE_RESULTS)/4_2_repair.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/grt_repair.tcl RUN_LOG_NAME_STEM=4_2_repair

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_2_repair.odb
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt LANE_GRT_INPUT=4_2_repair

lane-grt: $(LANE_RESULTS)/5_1_grt.odb

# Detailed routing takes most of the run, so it gets more threads. The
# flow's route target would route globally again whenever
# flow/lane/pre_global_route.tcl is newer than the database, so its later
# steps are called one by one.
# The lane's own route stops after LANE_ROUTE_PASSES passes (the router
# itself stops at the first pass that leaves no violation). Stopped after 8,
# the route of the present placement still lost a fifth to a third of its
# violations with each pass, in 3 to 5 minutes a pass on 12 threads, and
# left 714 of them (runs/short_edge_spacing.rst); they break the kit's
# spacing rules in the GDS. On an earlier placement 14 passes ran four and a
# half hours (runs/lane_route.rst). Run to pass 32 (1375f86), the router
# left 6, all on M3 beside supply via stacks, after 2 h 16 min at 38.9 GB
# peak (runs/lane_route_passes.rst), so nothing large runs beside it.
# LANE_DRT_PASSES bounds the routes that start from a routed lane (more
# passes, the timing ECO's route and the ECO lane's route).
# What the last pass leaves goes to sign-off's drc and is listed there.
# Antenna repair reroutes once at most.
LANE_ROUTE_PASSES ?= 32
LANE_DRT_PASSES ?= 8
lane-route: lane-grt
	$(LANE_ORFS) NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=$(LANE_ROUTE_PASSES) MAX_REPAIR_ANTENNAS_ITER_DRT=1 \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# more passes of the router on the routed lane, from its wires, then fill
# again (flow/lane/route_more.tcl); the router stops early once no violation
# is left
LANE_DRT_MORE_PASSES ?= 64
lane-route-more:
	$(LANE_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/lane/route_more.tcl RUN_LOG_NAME_STEM=5_2_route_more \
		LANE_DRT_MORE_PASSES=$(LANE_DRT_MORE_PASSES) LANE_DRT_DONE_PASSES=$(LANE_ROUTE_PASSES)
	$(LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The nets of the violations that the lane's route left, routed again alone
# on its routed database (flow/lane/route_repair.tcl), written beside it as
# 5_2_route_repaired.odb with its report; not a step of the flow. On the
# route of 1375f86 (6 violations, all M3 beside the supply's via stacks) its
# passes read 238, 42, 24, 16, 16, 6 and 6, and it was stopped in pass 7
# (runs/lane_route_passes.rst).
LANE_REPAIR_PASSES ?= 16
lane-route-repair:
	$(LANE_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/flow/lane/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair \
		LANE_ROOT_DIR=$(CURDIR) LANE_REPAIR_IN=5_2_route.odb LANE_REPAIR_REPORT=$(LANE_REPORTS)/5_route_drc.rpt \
		LANE_REPAIR_OUT=$(LANE_RESULTS)/5_2_route_repaired.odb LANE_REPAIR_DRC=$(LANE_REPORTS)/5_route_drc_repaired.rpt \
		LANE_REPAIR_PASSES=$(LANE_REPAIR_PASSES)

# timing ECO on the routed lane, see flow/common/route_eco.mk
lane-route-eco: lane-route-eco-edit lane-route-eco-route

lane-route-eco-edit:
	$(call ROUTE_ECO_EDIT,$(LANE_ORFS) NUM_CORES=4,$(LANE_RESULTS),$(LANE_REPORTS),lane,$(LANE_ECO_SPEF))

# nets routed again from scratch in the incremental route (DRT-1231); the
# router stops after LANE_DRT_PASSES passes, since violations that no
# pass clears would keep it going to its 64th pass
lane-route-eco-route: ECO_REROUTE_FILE = $(CURDIR)/flow/lane/reroute_pins.txt
lane-route-eco-route:
	$(call ROUTE_ECO_ROUTE,$(LANE_ORFS) NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=$(LANE_DRT_PASSES),$(LANE_RESULTS),$(LANE_REPORTS),lane)

# setup ECO on the routed lane by SLVT twins alone, timed on the parasitics
# of the lane's last sign-off run (see ROUTE_ECO_SWAP); it needs no route
# (lane-eco-parasitics writes them with the lane's routed final database)
LANE_ECO_SPEF ?= $(CURDIR)/build/signoff/lane_eco_parasitics/parasitics
lane-eco-parasitics:
	signoff run signoff/zfp_lane.toml --only parasitics -j 4 --out build/signoff/lane_eco_parasitics

# the lane's final stage on its own route, ahead of the setup ECO
lane-route-final:
	$(MAKE) --no-print-directory lane-final
lane-route-eco-swap: ECO_MODES = func shift
lane-route-eco-swap:
	$(call ROUTE_ECO_SWAP,$(LANE_ORFS) NUM_CORES=4,$(LANE_RESULTS),$(LANE_REPORTS),lane,$(LANE_ECO_SPEF))

# the final stage and GDS; the GDS's via cells then get names of their own,
# so that the top's vias of the same names are not drawn into them when the
# top's GDS is merged (flow/lane/gds_names.py)
lane-final:
	$(LANE_ORFS) finish
	$(MAKE) --no-print-directory lane-gds-names

lane-gds-names:
	klayout -zz -r flow/lane/gds_names.py -rd gds=$(LANE_RESULTS)/6_final.gds

# LANE_STAGE picks the database (3_place, 4_cts, 5_1_grt, 6_final)
LANE_STAGE ?= 6_final

lane-report:
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/report_place.tcl RUN_LOG_NAME_STEM=report_$(LANE_STAGE) \
		LANE_SDC=$(CURDIR)/constraints/zfp_lane_func.sdc LANE_STAGE=$(LANE_STAGE)

# the routed lane's metal from its GDS
lane-route-picture:
	klayout -zz -r flow/common/route_picture.py -rd gds=$(LANE_RESULTS)/6_final.gds \
		-rd png=$(LANE_REPORTS)/lane_route.png

lane-picture: lane-report
	klayout -zz -r flow/lane/picture.py -rd def_path=$(LANE_RESULTS)/$(LANE_STAGE).def \
		-rd lefs="$(LANE_LEFS)" -rd png=$(LANE_REPORTS)/lane_$(LANE_STAGE).png

# one corner a session, so that each view keeps its own clock-to-output
lane-views:
	for corner in slow typical fast; do \
		$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner LANE_SDC=$(CURDIR)/constraints/zfp_lane_func.sdc LANE_TIMING_VIEW=1 \
			LANE_VIEW_STAGE=$(LANE_STAGE) LANE_VIEWS=$(LANE_BUILD)/views || exit 1; \
	done

lane-early:
	signoff run signoff/zfp_lane.toml --early $(LANE_RESULTS)/3_place.odb --out $(LANE_BUILD)/early

lane-signoff:
	signoff run signoff/zfp_lane.toml -D stage=$(LANE_STAGE) --out build/signoff/zfp_lane

lane-clean:
	rm -rf $(LANE_BUILD)/results $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/objects $(LANE_BUILD)/views
