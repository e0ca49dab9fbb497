SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench bench-top bench-lane early clean trace trace-fault

all: ci

include model/model.mk
-include flow/lane/lane.mk
-include flow/top/top.mk

# function sign-off of both levels
bench: bench-top bench-lane

bench-top:
	signoff run signoff/zfp_top.toml --only lock,design,bench --out build/signoff/ci_top_function

bench-lane:
	signoff run signoff/zfp_lane.toml --only lock,design,bench --out build/signoff/ci_lane_function

# lane port trace digests of every bench run against the first RTL release
trace:
	python3 scripts/lane_trace.py check tests/trace/base.digests

# the trace check must fail on a deliberately altered trace
trace-fault:
	! python3 scripts/lane_trace.py check tests/trace/base.digests --corrupt

ci: model-check bench trace trace-fault lane-place early

clean:
	rm -rf build/*
