ECO_BUILD = $(CURDIR)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_RELEASE = $(ECO_BUILD)/release
ECO_PATCH = $(CURDIR)/eco/pivot_clamp.patch
FIRST_RELEASE = 5653b23

.PHONY: eco-tree eco-release eco-bench eco-trace-script eco-trace eco-trace-fault eco-trace-write eco-digest-compare eco-trial-clamp

# patched copies, each with the cases of its own patched model. Each is
# made under a temporary name and moved into place only once the patch has
# applied and its cases are written, because the targets that use a copy
# take an existing one as it stands: a patch that fails leaves no copy.
eco-tree:
	rm -rf $(ECO_TREE) $(ECO_TREE).partial
	mkdir -p $(ECO_TREE).partial
	git archive HEAD | tar -x -C $(ECO_TREE).partial
	patch -d $(ECO_TREE).partial -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory -C $(ECO_TREE).partial cases
	mv $(ECO_TREE).partial $(ECO_TREE)

# The release takes today's bench and case generator, so that runs added since
# are traced on it too. Neither had changed when the release digests were written.
BENCH_SOURCES = design.json tb tests/trace/zfp_lane_spacing.sv model/zfp_cases.py model/zfp_model.py

eco-release:
	rm -rf $(ECO_RELEASE) $(ECO_RELEASE).partial
	mkdir -p $(ECO_RELEASE).partial
	git archive $(FIRST_RELEASE) | tar -x -C $(ECO_RELEASE).partial
	git archive HEAD $(BENCH_SOURCES) | tar -x -C $(ECO_RELEASE).partial
	patch -d $(ECO_RELEASE).partial -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory -C $(ECO_RELEASE).partial cases
	mv $(ECO_RELEASE).partial $(ECO_RELEASE)

# function sign-off of the ECO revision
eco-bench: eco-tree
	cd $(ECO_TREE) && signoff run signoff/zfp_top.toml --only design,bench -j 2 --out $(ECO_BUILD)/signoff_bench

# lane_trace.py keeps its build next to itself, so it runs from a copy under
# build/eco. The release is traced with the current script, because the
# release's own one takes the last line of a verilator log for the verdict.
# Its verilator build runs with -j 4, so it is held to two cores.
# The first ten runs' lines came from the release (eco-release). Runs added
# later exist only in the current bench, so a write traces the patched copy
# of HEAD, and git diff shows any change to the lines already kept.
ECO_CPUS ?= 0,1
ECO_TRACE = taskset -c $(ECO_CPUS) python3 $(ECO_BUILD)/trace/scripts/lane_trace.py

eco-trace-script:
	mkdir -p $(ECO_BUILD)/trace/scripts
	cp scripts/lane_trace.py $(ECO_BUILD)/trace/scripts/

eco-trace: eco-tree eco-trace-script
	$(ECO_TRACE) check $(CURDIR)/tests/trace/eco.digests --patch $(ECO_TREE)

eco-trace-fault: eco-tree eco-trace-script
	! $(ECO_TRACE) check $(CURDIR)/tests/trace/eco.digests --patch $(ECO_TREE) --corrupt

eco-trace-write: eco-tree eco-trace-script
	$(ECO_TRACE) write $(ECO_BUILD)/tree.digests --patch $(ECO_TREE)
	cp $(ECO_BUILD)/tree.digests tests/trace/eco.digests

eco-digest-compare: eco-tree
	OMP_NUM_THREADS=1 python3 eco/digest_compare.py tests/trace/base.digests tests/trace/eco.digests $(ECO_TREE)

# trial clamp on a copy of the placed lane of the first release
ECO_PLACED ?= $(CURDIR)/build/lane/results/asap7/zfp_lane/base/3_place.odb
ECO_ORFS_RESULTS = $(ECO_BUILD)/orfs/results/asap7/zfp_lane/base

eco-trial-clamp:
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_PLACED) $(ECO_ORFS_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
		WORK_HOME=$(ECO_BUILD)/orfs NUM_CORES=2 \
		run RUN_SCRIPT=$(CURDIR)/eco/trial_clamp.tcl RUN_LOG_NAME_STEM=trial_clamp

# ECO lane: the patched RTL through the lane's own synthesis, and the cones
# that differ from the frozen netlist copied into the frozen database
ECO_LANE = $(ECO_BUILD)/lane
ECO_START = $(ECO_LANE)/start
ECO_SYNTH_RESULTS = $(ECO_LANE)/synth/results/asap7/zfp_lane/base
ECO_LANE_RESULTS = $(ECO_LANE)/results/asap7/zfp_lane/base
ECO_BASE_RESULTS ?= $(LANE_RESULTS)
ECO_STAGE ?= 6_final
ECO_CORES ?= 4

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk \
	DONT_USE_CELLS='$(LANE_DONT_USE)' NUM_CORES=$(ECO_CORES)

# The frozen top never had a hold path into reg_req_wdata[2], which no
# base lane register reads, so its spine has no hold buffers there. With a
# 24 ps margin inside the lane, the top missed hold at that pin by 27 ps at
# global route, so a path from a newly read port keeps 70 ps in the lane.
ECO_PORT_HOLD_MARGIN ?= 70

ECO_RUN = $(ECO_ORFS) WORK_HOME=$(ECO_LANE) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) \
	run RUN_SCRIPT=$(CURDIR)/eco/lane_eco.tcl \
	ECO_BASE_NETLIST=$(ECO_START)/1_synth.odb ECO_NETLIST=$(ECO_SYNTH_RESULTS)/1_synth.odb \
	ECO_CHAINS=$(ECO_START)/scan_chains.txt

.PHONY: eco-synth eco-start eco-lane-early eco-lane eco-lane-views

ECO_LANE_RTL = $(wildcard rtl/zfp_lane*.sv) rtl/zfp_pkg.sv rtl/zfp_program_pkg.sv rtl/zfp_clock_gate.sv rtl/zfp_sram_2p.sv

$(ECO_SYNTH_RESULTS)/1_synth.odb: $(ECO_PATCH) $(ECO_LANE_RTL) flow/lane/config.mk
	$(MAKE) --no-print-directory eco-tree
	$(ECO_ORFS) WORK_HOME=$(ECO_LANE)/synth LANE_RTL=$(ECO_TREE)/rtl synth

eco-synth: $(ECO_SYNTH_RESULTS)/1_synth.odb

# the frozen netlist, chains and database that the ECO starts from
eco-start:
	mkdir -p $(ECO_START)
	cp $(ECO_BASE_RESULTS)/1_synth.odb $(ECO_BASE_RESULTS)/scan_chains.txt $(ECO_START)/
	cp $(ECO_BASE_RESULTS)/$(ECO_STAGE).odb $(ECO_START)/
	if [ -f $(ECO_BASE_RESULTS)/$(ECO_STAGE).sdc ]; then cp $(ECO_BASE_RESULTS)/$(ECO_STAGE).sdc $(ECO_START)/; fi

# The same script on an earlier database of the frozen lane (3_place,
# 4_cts or 5_1_grt), written to a variant of that name, without detailed
# routing.
ECO_EARLY ?= 3_place

eco-lane-early: eco-synth
	$(MAKE) --no-print-directory eco-start ECO_STAGE=$(ECO_EARLY)
	$(ECO_RUN) FLOW_VARIANT=$(ECO_EARLY) RUN_LOG_NAME_STEM=eco_$(ECO_EARLY) ECO_START=$(ECO_START)/$(ECO_EARLY).odb

# the routed lane: ECO round, then the flow's final report and GDS. Its
# detailed route runs on 12 threads and stops after LANE_DRT_PASSES (8)
# passes: on 4 threads with no pass limit, each of the first passes took 15
# to 16 minutes (the make signoff run of 188d0ca), and the router may take
# up to 64 of them. Since 1375f86 the lane's own route runs to pass 32
# (LANE_ROUTE_PASSES); the ECO lane has not been built on such a lane.
ECO_ROUTE_CORES ?= 12
eco-lane: ECO_CORES = $(ECO_ROUTE_CORES)
eco-lane: ECO_DRT_ARGS = DETAILED_ROUTE_ARGS='-droute_end_iter $(LANE_DRT_PASSES)'
eco-lane: eco-synth
	$(MAKE) --no-print-directory eco-start ECO_STAGE=6_final
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_route ECO_START=$(ECO_START)/6_final.odb $(ECO_DRT_ARGS)
	cp $(ECO_START)/6_final.sdc $(ECO_LANE_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) WORK_HOME=$(ECO_LANE) do-6_report do-gds

# one corner a session, as for the frozen lane; an earlier ECO database
# gives views with ECO_VIEW_STAGE=4_cts, in a folder of their own
ECO_VIEW_STAGE ?= 6_final
ECO_VIEW_VARIANT = $(if $(filter 6_final,$(ECO_VIEW_STAGE)),base,$(ECO_VIEW_STAGE))
ECO_VIEWS ?= $(ECO_LANE)/views$(if $(filter 6_final,$(ECO_VIEW_STAGE)),,_$(ECO_VIEW_STAGE))

eco-lane-views:
	for corner in slow typical fast; do \
		$(ECO_ORFS) WORK_HOME=$(ECO_LANE) FLOW_VARIANT=$(ECO_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/lane/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner LANE_SDC=$(CURDIR)/constraints/zfp_lane_func.sdc \
			LANE_TIMING_VIEW=1 LANE_VIEW_STAGE=$(ECO_VIEW_STAGE) LANE_VIEWS=$(ECO_VIEWS) || exit 1; \
	done

# the frozen top merged with the ECO lane's GDS
ECO_TOP = $(ECO_BUILD)/top
ECO_TOP_RESULTS = $(ECO_TOP)/results/asap7/zfp_top/base
ECO_TOP_FROZEN ?= $(TOP_RESULTS)

.PHONY: eco-top eco-top-check eco-copy-configs eco-lane-signoff eco-top-signoff

eco-top:
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_TOP_FROZEN)/1_2_yosys.v $(ECO_TOP_FROZEN)/6_final.odb $(ECO_TOP_FROZEN)/6_final.def \
		$(ECO_TOP_FROZEN)/6_final.v $(ECO_TOP_FROZEN)/6_final.sdc $(ECO_TOP_FROZEN)/6_final.spef \
		$(ECO_TOP_FROZEN)/scan_chains_core.txt $(ECO_TOP_FROZEN)/scan_chains_mac.txt $(ECO_TOP_RESULTS)/
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
		WORK_HOME=$(ECO_TOP) DONT_USE_CELLS='$(TOP_DONT_USE)' LANE_VIEWS=$(ECO_LANE)/views \
		LANE_GDS=$(ECO_LANE_RESULTS)/6_final.gds do-gds

# the frozen top's timing with a set of lane views (the ECO lane's by
# default), on a copy of one of its databases
ECO_TOP_STAGE ?= 6_final
ECO_TOP_VIEWS ?= $(ECO_LANE)/views

eco-top-check:
	mkdir -p $(ECO_TOP)/start
	cp $(ECO_TOP_FROZEN)/$(ECO_TOP_STAGE).odb $(ECO_TOP)/start/
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
		WORK_HOME=$(ECO_TOP) FLOW_VARIANT=check DONT_USE_CELLS='$(TOP_DONT_USE)' NUM_CORES=$(ECO_CORES) \
		LANE_VIEWS=$(abspath $(ECO_TOP_VIEWS)) run RUN_SCRIPT=$(CURDIR)/eco/top_check.tcl \
		RUN_LOG_NAME_STEM=top_check_$(ECO_TOP_STAGE)_$(notdir $(ECO_TOP_VIEWS)) \
		ECO_TOP_START=$(ECO_TOP)/start/$(ECO_TOP_STAGE).odb TOP_SDC=$(CURDIR)/constraints/zfp_top_func.sdc

# Sign-off runs from the patched copy, whose bench reads the patched cases.
# The copy takes the configurations of the working tree.
eco-copy-configs:
	test -d $(ECO_TREE)/rtl || $(MAKE) --no-print-directory eco-tree
	cp signoff/zfp_lane_eco.toml signoff/zfp_top_eco.toml signoff/pending $(ECO_TREE)/signoff/

ECO_SIGNOFF_ARGS ?=

eco-lane-signoff: eco-copy-configs
	cd $(ECO_TREE) && signoff run signoff/zfp_lane_eco.toml -j 4 $(ECO_SIGNOFF_ARGS) --out build/signoff/zfp_lane_eco

eco-top-signoff: eco-copy-configs
	cd $(ECO_TREE) && signoff run signoff/zfp_top_eco.toml -j 4 $(ECO_SIGNOFF_ARGS) --out build/signoff/zfp_top_eco

# the [frozen] except list of the last ECO run, for signoff/zfp_lane_eco.toml
eco-frozen-except:
	python3 eco/frozen_except.py $(ECO_LANE)/reports/asap7/zfp_lane/$(ECO_VARIANT)/eco_cells.txt

ECO_VARIANT ?= base
