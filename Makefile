SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench bench-top bench-lane mutants early top-early trace trace-fault rules-check clean \
	signoff signoff-record signoff-run-lane signoff-run-top lane-outline

all: ci

include model/model.mk
include flow/common/route_eco.mk
include flow/lane/lane.mk
include flow/top/top.mk
-include scripts/checks.mk
-include eco/eco.mk
include flow/handoff/handoff.mk

# function sign-off of both levels
bench: bench-top bench-lane

bench-top:
	signoff run signoff/zfp_top.toml --only lock,design,bench -j 2 --out build/signoff/ci_top_function

bench-lane:
	signoff run signoff/zfp_lane.toml --only lock,design,bench -j 2 --out build/signoff/ci_lane_function

mutants:
	signoff run signoff/zfp_top.toml --only mutants -j 4 --out build/signoff/ci_mutants

# lane port trace digests of every bench run against the first RTL release,
# with the tone spacing of each lane asserted
trace:
	python3 scripts/lane_trace.py check tests/trace/base.digests

# the trace check must fail on a deliberately altered trace
trace-fault:
	! python3 scripts/lane_trace.py check tests/trace/base.digests --corrupt

# The own spacing deck (rules/short_edge_spacing.drc, one of sign-off's own
# decks at every level) must mark each gap of a drawn bad case that the
# flow's deck drops, the legal gap there excepted, and nothing in the kit's
# own cells.
rules-check:
	mkdir -p build/rules
	python3 tests/rules/cases.py build/rules
	klayout -b -r rules/short_edge_spacing.drc -rd input=$(CURDIR)/build/rules/bad.gds -rd top_cell=BAD \
		-rd report=$(CURDIR)/build/rules/bad.lyrdb
	python3 scripts/lyrdb_count.py build/rules/bad.lyrdb M2.S.1=1 M3.S.1=1
	klayout -b -r rules/short_edge_spacing.drc -rd input=$(CURDIR)/build/rules/cells.gds -rd top_cell=CELLS \
		-rd report=$(CURDIR)/build/rules/cells.lyrdb
	python3 scripts/lyrdb_count.py build/rules/cells.lyrdb

# constraints and taps of each level before routing
early: lane-early top-early

lane-early: lane-place

# the top's synthesis reads the lane's abstract
lane-views: lane-place

top-synth: lane-views

top-early: top-synth
	signoff run signoff/zfp_top.toml --early build/top/results/asap7/zfp_top/base/1_2_yosys.v --out build/signoff/ci_top_early

# CI stops the lane after placement, so its views come from the placed database.
# Coverage runs from the RTL freeze on.
# make -j starts prerequisites in the order given, so the two longest, the
# lane's placement (which the early checks wait for) and the mutants, come
# first.
ci: LANE_STAGE = 3_place
ci: lane-place mutants model-check bench coverage trace trace-fault rules-check early

clean:
	rm -rf build/*

# Sign-off from the sources: both levels are removed and rebuilt to GDS, the
# lane's views and outline come from its final database, then each level is
# signed off and the own checks run. The ECO revision is built on the routed
# lane, then signed off with the top. The lane's setup ECO by SLVT twins
# times on sign-off's parasitics of the routed lane, so the lane's final stage
# runs before it (lane-route-final) and again after it.
# Each step's wall time and peak memory go into the record. A step starts
# once the steps whose results it reads have ended (the list below), so
# steps that do not read one another run side by side, SIGNOFF_JOBS at a
# time: the lane's sign-off, its ECO revision and the top's build after the
# lane's final stage; the top's sign-off, the own checks and the ECO's
# sign-offs after the top's. A step that fails is recorded and the steps
# after it still run, so that every check runs even after one has failed;
# the run's status is then 1.
ECO_SIGNOFF_TARGETS = eco-lane eco-lane-views eco-top handoff-eco-top eco-lane-signoff eco-top-signoff
SIGNOFF_STEPS = lane-clean top-clean lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-route-final \
	lane-eco-parasitics lane-route-eco-swap lane-final \
	lane-views lane-outline top-synth top-floorplan top-place top-cts top-grt top-route top-final handoff-top $(ECO_SIGNOFF_TARGETS) \
	signoff-run-lane signoff-run-top checks scan-en-timing
SIGNOFF_LOGS = build/signoff_make
SIGNOFF_RECORD = runs/signoff_make.rst
SIGNOFF_JOBS ?= 4
# cores of each level's sign-off, so that the steps beside it have theirs
SIGNOFF_RUN_CORES ?= 6

# the steps whose results each step reads
timed-lane-synth: timed-lane-clean
timed-lane-floorplan: timed-lane-synth
timed-lane-place: timed-lane-floorplan
timed-lane-cts: timed-lane-place
timed-lane-grt: timed-lane-cts
timed-lane-route: timed-lane-grt
timed-lane-route-final: timed-lane-route
timed-lane-eco-parasitics: timed-lane-route-final
timed-lane-route-eco-swap: timed-lane-eco-parasitics
timed-lane-final: timed-lane-route-eco-swap
timed-lane-views timed-lane-outline timed-eco-lane: timed-lane-final
# Memory, not data: the ECO lane's detailed route (about 30 GB) and the
# top's (about 21 GB) do not fit side by side in 47 GB. In the run of
# 64324c5 the kernel killed the ECO lane's router at 27 GB while the top's
# route and the lane's sign-off ran, with 47.6 GB in use. So the top's
# route and the lane's sign-off (about 11 GB) wait for the ECO lane, which
# runs beside the top's synthesis, placement, tree and global route (about
# 3 GB at most). The ECO lane goes first since the top's detailed route is
# the longest step after it: the ECO top, its hand-off and the ECO
# sign-offs then wait only for the top's final stage.
timed-top-route timed-signoff-run-lane: timed-eco-lane
# The ECO lane's sign-off loads the whole lane, as the lane's does (about
# 11 GB each). In the sitting of 2eee5fc both ran beside the top's detailed
# route (18 GB) and the kernel killed the router with 43 GB in use, so the
# two lane sign-offs run one after the other.
timed-eco-lane-signoff: timed-signoff-run-lane
timed-top-synth: timed-top-clean timed-lane-views
timed-top-floorplan: timed-top-synth timed-lane-outline
timed-top-place: timed-top-floorplan
timed-top-cts: timed-top-place
timed-top-grt: timed-top-cts
timed-top-route: timed-top-grt
timed-top-final: timed-top-route
timed-eco-lane-views: timed-eco-lane
timed-eco-lane-signoff: timed-eco-lane-views
timed-eco-top: timed-top-final timed-eco-lane-views
timed-eco-top-signoff: timed-eco-top
timed-handoff-top: timed-top-final timed-lane-views
timed-handoff-eco-top: timed-eco-top timed-eco-lane-views
timed-scan-en-timing: timed-top-final timed-lane-views timed-eco-top timed-eco-lane-views
timed-signoff-run-lane: timed-lane-views timed-lane-outline
timed-signoff-run-top timed-checks: timed-top-final timed-lane-views

# The steps add up to more than a working session on this machine (the lane's
# detailed route alone takes over two hours), so SIGNOFF_RESUME=1 goes on
# with a run that was stopped, in the same step folders. Each step that ends
# with status 0 leaves a stamp (scripts/signoff_stamp.sh: the content of the
# files it reads and its expanded recipe). A resumed sitting keeps a step
# whose last run ended with status 0, whose stamp is unchanged, and none of
# whose earlier steps has been done again on changed inputs or has failed;
# every other step is done again. A step done again on the inputs of its last
# passing run makes the same results (the flow repeats exactly at a fixed
# thread count), so the steps after it are kept. A later commit therefore
# keeps the steps whose inputs it left alone. The record gives each step's
# start, each sitting's commit and what each sitting kept.
SIGNOFF_RESUME ?= 0

signoff:
	if [ "$(SIGNOFF_RESUME)" = 1 ]; then \
		test -s $(SIGNOFF_LOGS)/commit || { echo "signoff: SIGNOFF_RESUME=1 finds no stopped run in $(SIGNOFF_LOGS)"; exit 1; }; \
		rm -f $(SIGNOFF_LOGS)/*.redone; \
		echo "sitting of $$(date -u +%Y-%m-%dT%H:%MZ) on $$(git rev-parse --short HEAD)" >> $(SIGNOFF_LOGS)/resumed; \
		git status --porcelain --untracked-files=no >> $(SIGNOFF_LOGS)/changes; \
	else \
		rm -rf $(SIGNOFF_LOGS); \
		mkdir -p $(SIGNOFF_LOGS); \
		git rev-parse HEAD > $(SIGNOFF_LOGS)/commit; \
		git status --porcelain --untracked-files=no > $(SIGNOFF_LOGS)/changes; \
		date -u +%Y-%m-%dT%H:%MZ > $(SIGNOFF_LOGS)/started; \
	fi
	echo "$$(date -u +%Y-%m-%dT%H:%MZ) $$(git rev-parse HEAD)" >> $(SIGNOFF_LOGS)/sittings
# make -n runs the next line alone, so it makes its own folder. The machine's
# memory in use is sampled every 30 seconds while the steps run, since steps
# side by side can hold more together than any one of them.
	mkdir -p $(SIGNOFF_LOGS); \
		( while sleep 30; do echo "$$(date -u +%H:%M:%S) $$(free -m | awk '/^Mem:/ {print $$3}')"; done \
			>> $(SIGNOFF_LOGS)/memory ) & sampler=$$!; \
		$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k $(addprefix timed-,$(SIGNOFF_STEPS)); made=$$?; \
		kill $$sampler; \
		status=$$made; \
		for step in $(SIGNOFF_STEPS); do \
			grep -q "Exit status: 0$$" $(SIGNOFF_LOGS)/$$step.time 2>/dev/null || { echo "signoff: $$step did not pass"; status=1; }; \
		done; \
		echo $$status > $(SIGNOFF_LOGS)/status
	$(MAKE) --no-print-directory signoff-record
	exit $$(cat $(SIGNOFF_LOGS)/status)

# the record of a run that is still going or was stopped, taken between
# sittings (SIGNOFF_LOGS may name the step folder of another checkout)
signoff-record:
	python3 scripts/signoff_record.py $(SIGNOFF_LOGS) $(SIGNOFF_RECORD) $(SIGNOFF_STEPS)

# make -n runs recipes that name $(MAKE): a dry run writes no time record,
# which a resumed run would take for a finished step
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

# A step's own make takes the other steps as done (-o). Its status is kept in
# its time record, and the recipe goes on, so that the steps after it run.
ifneq ($(DRY_RUN),)
timed-%:
	$(MAKE) --no-print-directory -k $* $(addprefix -o ,$(filter-out $*,$(SIGNOFF_STEPS)))
else
timed-%:
	@keep=0; \
	if [ "$(SIGNOFF_RESUME)" = 1 ] && [ -e $(SIGNOFF_LOGS)/$*.started ]; then \
		keep=1; why="its inputs are unchanged"; \
		grep -q "Exit status: 0$$" $(SIGNOFF_LOGS)/$*.time 2>/dev/null || { keep=0; why="its last run did not end with status 0"; }; \
		stamp=$$(scripts/signoff_stamp.sh $* $(SIGNOFF_STEPS)) || { keep=0; why="its stamp could not be taken"; }; \
		[ $$keep = 0 ] || [ "$$stamp" = "$$(cat $(SIGNOFF_LOGS)/$*.stamp 2>/dev/null)" ] || { keep=0; why="its inputs changed"; }; \
		for before in $(patsubst timed-%,%,$^); do \
			[ $$keep = 0 ] || ! grep -qs changed $(SIGNOFF_LOGS)/$$before.redone || { keep=0; why="$$before was done again on changed inputs"; }; \
		done; \
		echo "signoff: $* ran before, $$([ $$keep = 1 ] && echo kept || echo 'done again'): $$why" | tee -a $(SIGNOFF_LOGS)/resumed; \
	fi; \
	if [ $$keep = 0 ]; then \
		echo "signoff: $* from $$(date +%H:%M)"; \
		rm -f $(SIGNOFF_LOGS)/$*.time $(SIGNOFF_LOGS)/$*.ended $(SIGNOFF_LOGS)/$*.redone; \
		date -u +%Y-%m-%dT%H:%M:%SZ > $(SIGNOFF_LOGS)/$*.started; \
		/usr/bin/time -v -o $(SIGNOFF_LOGS)/$*.time $(MAKE) --no-print-directory -k $* \
			$(addprefix -o ,$(filter-out $*,$(SIGNOFF_STEPS))) > $(SIGNOFF_LOGS)/$*.log 2>&1 || \
			echo "signoff: $* failed at $$(date +%H:%M), see $(SIGNOFF_LOGS)/$*.log"; \
		date -u +%Y-%m-%dT%H:%M:%SZ > $(SIGNOFF_LOGS)/$*.ended; \
		result=changed; said="failed"; \
		if grep -q "Exit status: 0$$" $(SIGNOFF_LOGS)/$*.time; then \
			stamp=$$(scripts/signoff_stamp.sh $* $(SIGNOFF_STEPS)) || stamp=none; \
			said="passed, with no passing run before"; \
			[ ! -s $(SIGNOFF_LOGS)/$*.stamp ] || said="passed, on inputs other than its last passing run's"; \
			[ "$$stamp" != "$$(cat $(SIGNOFF_LOGS)/$*.stamp 2>/dev/null)" ] || { result=same; said="passed, on the inputs of its last passing run"; }; \
			echo "$$stamp" > $(SIGNOFF_LOGS)/$*.stamp; \
		fi; \
		echo $$result > $(SIGNOFF_LOGS)/$*.redone; \
		[ "$(SIGNOFF_RESUME)" != 1 ] || echo "signoff: $* ended: $$said" >> $(SIGNOFF_LOGS)/resumed; \
	fi
endif

# The top's floorplan takes the lane's size from this file and refuses an
# abstract of another size, so it is written from the lane's final database
# and never from the abstract itself.
lane-outline:
	LANE_DB=build/lane/results/asap7/zfp_lane/base/6_final.odb LANE_OUTLINE=build/lane/outline.txt \
		openroad -no_splash -no_init -exit scripts/lane_outline.tcl
	cat build/lane/outline.txt

signoff-run-lane:
	signoff run signoff/zfp_lane.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/make_lane

signoff-run-top:
	signoff run signoff/zfp_top.toml -j $(SIGNOFF_RUN_CORES) --out build/signoff/make_top
