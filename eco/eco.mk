ECO_BUILD = $(CURDIR)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_RELEASE = $(ECO_BUILD)/release
ECO_PATCH = $(CURDIR)/eco/pivot_clamp.patch
FIRST_RELEASE = 5653b23

.PHONY: eco-tree eco-release eco-bench eco-trace-script eco-trace eco-trace-fault eco-trace-write eco-digest-compare eco-trial-clamp

# patched copies, each with the cases of its own patched model
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git archive HEAD | tar -x -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory -C $(ECO_TREE) cases

# The release takes today's bench and case generator, so that runs added since
# are traced on it too. Neither had changed when the release digests were written.
BENCH_SOURCES = design.json tb tests/trace/zfp_lane_spacing.sv model/zfp_cases.py model/zfp_model.py

eco-release:
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	git archive $(FIRST_RELEASE) | tar -x -C $(ECO_RELEASE)
	git archive HEAD $(BENCH_SOURCES) | tar -x -C $(ECO_RELEASE)
	patch -d $(ECO_RELEASE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	$(MAKE) --no-print-directory -C $(ECO_RELEASE) cases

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
