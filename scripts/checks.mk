SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD = build/checks
CHECK_THREADS ?= 2
# flat timing's sessions, mode-corner
FLAT_SESSIONS = func-slow func-fast shift-slow shift-fast

# The checks read the final views by default. CHECK_STAGE=placed or cts
# runs them on 3_place.odb or 4_cts.odb, with netlists and estimated
# parasitics written from the database, until the final views exist.
# Placed databases have no tree, so their clocks stay ideal.
CHECK_STAGE ?= final
LANE_OUT ?= build/lane/results/asap7/zfp_lane/base
TOP_OUT ?= build/top/results/asap7/zfp_top/base
LANE_VIEWS ?= build/lane/views
LANE_CHAINS ?= $(LANE_OUT)/scan_chains.txt
TOP_CHAINS ?= $(TOP_OUT)/scan_chains_core.txt $(TOP_OUT)/scan_chains_mac.txt
LANE_FLOORPLAN ?= $(LANE_OUT)/2_1_floorplan.odb
TOP_FLOORPLAN ?= $(TOP_OUT)/2_1_floorplan.odb

ifeq ($(CHECK_STAGE),final)
LANE_NETLIST ?= $(LANE_OUT)/6_final.v
TOP_NETLIST ?= $(TOP_OUT)/6_final.v
LANE_SPEF ?= $(LANE_OUT)/6_final.spef
TOP_SPEF ?= $(TOP_OUT)/6_final.spef
LANE_DB ?= $(LANE_OUT)/6_final.odb
TOP_DB ?= $(TOP_OUT)/6_final.odb
FLAT_ENV =
CLOCK_ENV =
CLOCK_SPEF_lane = $(LANE_SPEF)
CLOCK_SPEF_top = $(TOP_SPEF)
else ifneq ($(filter placed cts,$(CHECK_STAGE)),)
CHECK_DB_STAGE = $(if $(filter cts,$(CHECK_STAGE)),4_cts,3_place)
LANE_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_lane.v
TOP_NETLIST ?= $(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_top.v
LANE_SPEF ?= $(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_lane.spef
TOP_SPEF ?= $(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_top.spef
LANE_DB ?= $(LANE_OUT)/$(CHECK_DB_STAGE).odb
TOP_DB ?= $(TOP_OUT)/$(CHECK_DB_STAGE).odb
FLAT_ENV = $(if $(filter placed,$(CHECK_STAGE)),FLAT_IDEAL_CLOCKS=1)
CLOCK_ENV = $(if $(filter placed,$(CHECK_STAGE)),CLOCK_IDEAL=1)
CLOCK_SPEF_lane =
CLOCK_SPEF_top =
else
$(error CHECK_STAGE is placed, cts or final, not $(CHECK_STAGE))
endif
CLOCK_DB_lane = $(LANE_DB)
CLOCK_DB_top = $(TOP_DB)

TARGET_INPUTS = --lane-floorplan $(LANE_FLOORPLAN) --top-floorplan $(TOP_FLOORPLAN) \
	--lane-db $(LANE_DB) --top-db $(TOP_DB) --lane-views $(LANE_VIEWS) --threads $(CHECK_THREADS) \
	$(if $(CLOCK_SPEF_lane),--lane-spef $(CLOCK_SPEF_lane)) $(if $(CLOCK_SPEF_top),--top-spef $(CLOCK_SPEF_top))

.PHONY: scan-check scan-check-lane scan-check-top scan-check-fault scan-in-proof scan-in-proof-fault reset-check reset-check-fault \
	flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS)) flat-timing-fault clock-tree clock-tree-lane clock-tree-top targets-check targets-check-fault \
	coverage checks power-sources power-sources-fault

checks: scan-check scan-check-fault scan-in-proof scan-in-proof-fault reset-check reset-check-fault flat-timing flat-timing-fault clock-tree \
	targets-check targets-check-fault coverage

# netlists and estimated parasitics of an unrouted database
ifneq ($(CHECK_STAGE),final)
$(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_lane.v: $(LANE_DB)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(@:.v=.spef) \
		openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/placed_views.tcl > $(@:.v=.log)

$(CHECKS_BUILD)/$(CHECK_STAGE)/zfp_top.v: $(TOP_DB)
	mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) PLACED_ODB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(@:.v=.spef) \
		openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/placed_views.tcl > $(@:.v=.log)

$(CHECKS_BUILD)/$(CHECK_STAGE)/%.spef: $(CHECKS_BUILD)/$(CHECK_STAGE)/%.v
	test -s $@
endif

# scan shift through every chain
scan-check: scan-check-lane scan-check-top

scan-check-lane: $(LANE_NETLIST)
	python3 scripts/scan_shift.py --level lane --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
		--threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/scan/lane

scan-check-top: $(TOP_NETLIST) $(LANE_NETLIST)
	python3 scripts/scan_shift.py --level top --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
		--lane-netlist $(LANE_NETLIST) --lane-chains $(LANE_CHAINS) \
		--threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/scan/top

# the shift check must fail on a lane netlist with two scan inputs swapped
scan-check-fault: $(LANE_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! python3 scripts/scan_shift.py --level lane --netlist $(LANE_NETLIST) --chains $(LANE_CHAINS) \
		--threads $(CHECK_THREADS) --work $(CHECKS_BUILD)/scan/lane_fault --fault | tee $(CHECKS_BUILD)/scan_fault.log
	grep -q "^scan: FAIL: broken chains" $(CHECKS_BUILD)/scan_fault.log

# proof of the top's functional false path into the lanes' scan inputs:
# they reach only scan-flop SI pins enabled by scan_en
scan-in-proof: $(LANE_NETLIST)
	python3 scripts/scan_in_proof.py --netlist $(LANE_NETLIST)

# the proof must fail when one of those SI pins is read as a D pin
scan-in-proof-fault: $(LANE_NETLIST)
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! python3 scripts/scan_in_proof.py --netlist $(LANE_NETLIST) --fault | tee $(CHECKS_BUILD)/scan_in_proof_fault.log
	grep -q "^scan-in-proof: FAIL: scan_in\[0\] reaches .*/D " $(CHECKS_BUILD)/scan_in_proof_fault.log

# four-state reset simulation
reset-check:
	python3 scripts/reset_xcheck.py --work $(CHECKS_BUILD)/xcheck

# the reset check must fail on a copy of the lane tone input without one reset
reset-check-fault:
	mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ! python3 scripts/reset_xcheck.py --fault --work $(CHECKS_BUILD)/xcheck_fault \
		| tee $(CHECKS_BUILD)/xcheck_fault.log
	grep -q "^xcheck: FAIL: control outputs unknown after reset" $(CHECKS_BUILD)/xcheck_fault.log

# flat timing of the top with its four lanes, one session per mode and corner
FLAT_INPUTS = $(TOP_NETLIST) $(LANE_NETLIST) $(TOP_SPEF) $(LANE_SPEF)
FLAT_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) $(FLAT_ENV) \
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) TOP_SPEF=$(TOP_SPEF) LANE_SPEF=$(LANE_SPEF) \
	sta -no_splash -exit scripts/flat_timing.tcl

# The four sessions are targets of their own, so that they run side by side
# under make -j; with -k each runs even when another has failed.
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(FLAT_INPUTS)
	mkdir -p $(CHECKS_BUILD)/flat
	mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	log=$(CHECKS_BUILD)/flat/$${mode}_$${corner}.log; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_RUN) > $$log 2>&1; status=$$?; \
	sed -n '/^flat timing, mode/,$$p' $$log | grep . || tail -5 $$log; \
	exit $$status

# flat timing must fail when the top cell in front of lane 0 is slowed
flat-timing-fault: $(FLAT_INPUTS)
	mkdir -p $(CHECKS_BUILD)/flat
	if FLAT_FAULT=top_to_lane FLAT_MODE=func FLAT_CORNER=slow $(FLAT_RUN) > $(CHECKS_BUILD)/flat/fault.log 2>&1; then \
		tail -20 $(CHECKS_BUILD)/flat/fault.log; echo "flat-timing-fault: passed on a bad input"; exit 1; \
	fi
	grep "^fault: " $(CHECKS_BUILD)/flat/fault.log
	grep "^FAIL: top to lane: setup" $(CHECKS_BUILD)/flat/fault.log

# insertion and skew of each level's tree, one session per corner
clock-tree: clock-tree-lane clock-tree-top

clock-tree-lane clock-tree-top: clock-tree-%:
	mkdir -p $(CHECKS_BUILD)/clock
	status=0; \
	for corner in slow fast; do \
		log=$(CHECKS_BUILD)/clock/$*_$$corner.log; \
		FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) $(CLOCK_ENV) CLOCK_LEVEL=$* CLOCK_CORNER=$$corner \
			CLOCK_DB=$(CLOCK_DB_$*) CLOCK_SPEF=$(CLOCK_SPEF_$*) LANE_VIEWS=$(LANE_VIEWS) \
			openroad -no_splash -no_init -exit -threads $(CHECK_THREADS) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
		sed -n '/^clock tree of/,$$p' $$log | grep -v '^CLOCK ' | grep . || tail -5 $$log; \
	done; \
	exit $$status

# utilization, channels, aspect, SLVT share, east latency, lane trace, and
# the clock insertion and skew
targets-check:
	python3 scripts/check_targets.py $(TARGET_INPUTS) --work $(CHECKS_BUILD)/targets

# each target check must fail on its own bad input
targets-check-fault:
	mkdir -p $(CHECKS_BUILD)
	for check in utilization channels aspect slvt latency trace insertion skew; do \
		log=$(CHECKS_BUILD)/targets_fault_$$check.log; \
		if python3 scripts/check_targets.py $(TARGET_INPUTS) --only $$check --fault $$check \
			--work $(CHECKS_BUILD)/targets_fault/$$check > $$log 2>&1; then \
			cat $$log; echo "targets-check-fault: $$check passed on a bad input"; exit 1; \
		fi; \
		grep ": FAIL$$" $$log || { cat $$log; exit 1; }; \
	done

# line and branch coverage of the bench
coverage:
	signoff run signoff/zfp_top.toml --only coverage -j $(CHECK_THREADS) --out build/signoff/ci_coverage

# static IR feed points of both levels, from their grids
POWER_TOP_DB ?= $(TOP_OUT)/2_floorplan.odb
POWER_LANE_DB ?= $(LANE_OUT)/2_floorplan.odb
POWER_SOURCES = openroad -python -no_splash -no_init -exit scripts/power_sources.py

power-sources:
	$(POWER_SOURCES) --top-db $(POWER_TOP_DB) --lane-db $(POWER_LANE_DB) \
		--top-out signoff/zfp_top.sources.toml --lane-out signoff/zfp_lane.sources.toml

# the generator must stop on a missing database, on a lane floorplan from
# before its grid, and on a database without the top's M7 straps
POWER_FAULT_DIR = $(CHECKS_BUILD)/power_sources
power_fault = set -o pipefail; ! $(POWER_SOURCES) --top-db $(1) --lane-db $(2) \
	--top-out $(POWER_FAULT_DIR)/top.toml --lane-out $(POWER_FAULT_DIR)/lane.toml 2>&1 | tee $(POWER_FAULT_DIR)/$(3).log && \
	grep -q "^power-sources: FAIL: .*$(4)" $(POWER_FAULT_DIR)/$(3).log

power-sources-fault:
	rm -rf $(POWER_FAULT_DIR) && mkdir -p $(POWER_FAULT_DIR)
	$(call power_fault,$(POWER_TOP_DB),$(LANE_OUT)/missing.odb,missing,not found)
	$(call power_fault,$(POWER_TOP_DB),$(LANE_OUT)/2_1_floorplan.odb,no_grid,no net VDD)
	$(call power_fault,$(POWER_LANE_DB),$(POWER_LANE_DB),no_straps,net VDD has no straps on M7)
	test ! -e $(POWER_FAULT_DIR)/top.toml -a ! -e $(POWER_FAULT_DIR)/lane.toml
