SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench bench-top bench-lane early clean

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

ci: model-check bench lane-place early

clean:
	rm -rf build/*
