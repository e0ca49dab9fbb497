SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench bench-top bench-lane mutants early top-early trace trace-fault clean \
	signoff signoff-record signoff-run-lane signoff-run-top lane-outline

all: ci

include model/model.mk
include flow/common/route_eco.mk
include flow/lane/lane.mk
include flow/top/top.mk
-include scripts/checks.mk
-include eco/eco.mk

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
ci: LANE_STAGE = 3_place
ci: model-check bench coverage mutants trace trace-fault lane-place early

clean:
	rm -rf build/*

# Sign-off from the sources: both levels are removed and rebuilt to GDS, the
# lane's views and outline come from its final database, then each level is
# signed off and the own checks run. Each step runs alone, with the others
# taken as done, and its wall time and peak memory go into the record. The
# steps run with -k so that every check runs even after one has failed.
# The ECO revision is built on the routed lane, then signed off with the top.
# The lane's setup ECO by SLVT twins times on sign-off's parasitics of the
# routed lane, so the lane's final stage runs before it (lane-route-final)
# and again after it.
ECO_SIGNOFF_TARGETS = eco-lane eco-lane-views eco-top eco-lane-signoff eco-top-signoff
SIGNOFF_STEPS = lane-clean top-clean lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-route-final \
	lane-eco-parasitics lane-route-eco-swap lane-final \
	lane-views lane-outline top-synth top-floorplan top-place top-cts top-route top-final $(ECO_SIGNOFF_TARGETS) \
	signoff-run-lane signoff-run-top checks
SIGNOFF_LOGS = build/signoff_make
SIGNOFF_RECORD = runs/signoff_make.rst

# The steps add up to more than a working session on this machine (the lane's
# detailed route alone takes over three hours), so SIGNOFF_RESUME=1 goes on
# with a run that was stopped: on the same commit only, it keeps the step
# folders and skips every step whose GNU time record shows that it ran to its
# end with status 0. The record gives each step's start, so a run in several
# sittings shows as such.
SIGNOFF_RESUME ?= 0

signoff:
	if [ "$(SIGNOFF_RESUME)" = 1 ]; then \
		test "$$(cat $(SIGNOFF_LOGS)/commit)" = "$$(git rev-parse HEAD)" || \
			{ echo "signoff: SIGNOFF_RESUME=1 needs the commit of the stopped run, $$(cat $(SIGNOFF_LOGS)/commit 2>/dev/null || echo none)"; exit 1; }; \
	else \
		rm -rf $(SIGNOFF_LOGS); \
		mkdir -p $(SIGNOFF_LOGS); \
		git rev-parse HEAD > $(SIGNOFF_LOGS)/commit; \
		git status --porcelain --untracked-files=no > $(SIGNOFF_LOGS)/changes; \
		date -u +%Y-%m-%dT%H:%MZ > $(SIGNOFF_LOGS)/started; \
	fi
	date -u +%Y-%m-%dT%H:%MZ >> $(SIGNOFF_LOGS)/sittings
# make -n runs the next line alone, so it makes its own folder; -k goes on
# after a step that fails, so that a failing sign-off of one level still
# leaves the other level's and the own checks' results
	mkdir -p $(SIGNOFF_LOGS); $(MAKE) --no-print-directory -j1 -k $(addprefix timed-,$(SIGNOFF_STEPS)); \
		echo $$? > $(SIGNOFF_LOGS)/status
	$(MAKE) --no-print-directory signoff-record
	exit $$(cat $(SIGNOFF_LOGS)/status)

# the record of a run that is still going or was stopped, taken between
# sittings (SIGNOFF_LOGS may name the step folder of another checkout)
signoff-record:
	python3 scripts/signoff_record.py $(SIGNOFF_LOGS) $(SIGNOFF_RECORD) $(SIGNOFF_STEPS)

# make -n runs recipes that name $(MAKE): a dry run writes no time record,
# which a resumed run would take for a finished step
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

ifneq ($(DRY_RUN),)
timed-%:
	$(MAKE) --no-print-directory -k $* $(addprefix -o ,$(filter-out $*,$(SIGNOFF_STEPS)))
else
timed-%:
	@if [ "$(SIGNOFF_RESUME)" = 1 ] && grep -q "Exit status: 0$$" $(SIGNOFF_LOGS)/$*.time 2>/dev/null; then \
		echo "signoff: $* ran to its end before, skipped"; \
	else \
		echo "signoff: $* from $$(date +%H:%M)"; \
		date -u +%Y-%m-%dT%H:%MZ > $(SIGNOFF_LOGS)/$*.started; \
		/usr/bin/time -v -o $(SIGNOFF_LOGS)/$*.time $(MAKE) --no-print-directory -k $* \
			$(addprefix -o ,$(filter-out $*,$(SIGNOFF_STEPS))) > $(SIGNOFF_LOGS)/$*.log 2>&1; \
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
	signoff run signoff/zfp_lane.toml --out build/signoff/make_lane

signoff-run-top:
	signoff run signoff/zfp_top.toml --out build/signoff/make_top
