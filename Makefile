SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench bench-top bench-lane mutants early top-early trace trace-fault clean

all: ci

include model/model.mk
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
