# Timing ECO on a routed database, one recipe for both levels, see
# flow/common/eco_timing.tcl.
# $(1): the level's flow command with its thread count, $(2): its results
# folder, $(3): its reports folder, $(4): lane or top (names the SDCs),
# $(5): sign-off's parasitics of the routed database (its parasitics folder)
# for the edits and the swaps to be timed with.
# The routed database is kept as 5_route_base.odb and every run starts from
# it: a session of edits for each mode of ECO_MODES in turn, each on the one
# before (5_4_eco_<mode>.odb, the last copied to 5_5_eco_edited.odb), then a
# session that routes (ROUTE_ECO_ROUTE): only the nets of the cells that the
# edit sessions added or resized (ECO_ROUTE_MODE incremental, the default), or
# every net from a fresh global route (1). The result is written as
# 5_route.odb, which the final stage takes. A newer detailed route replaces
# the base. The edits and the route are two recipes, so that the edits can
# run beside another level's detailed route, which needs the memory that the
# route session needs.
ECO_ROUTE_MODE ?= incremental
ECO_REROUTE_FILE ?=
ECO_MODES ?= shift func
ECO_SETUP_ROUNDS ?= 3

define ROUTE_ECO_EDIT
	test -e $(5) || { echo "eco: no sign-off parasitics $(5)"; exit 1; }
	if [ ! -f $(2)/5_route_base.odb ] || [ $(2)/5_3_fillcell.odb -nt $(2)/5_route_base.odb ]; then \
		cp $(2)/5_route.odb $(2)/5_route_base.odb; \
		cp $(2)/5_route.sdc $(2)/5_route_base.sdc; \
	fi
	rm -f $(3)/eco_edited.txt
	in=$(2)/5_route_base.odb; \
	for mode in $(ECO_MODES); do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode \
			ECO_IN=$$in ECO_OUT=$(2)/5_4_eco_$$mode.odb ECO_ROUTE=0 ECO_SPEF=$(5) \
			ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_$$mode.sdc ECO_LOG=$(3)/eco_$$mode.txt \
			ECO_EDITED=$(3)/eco_edited.txt || exit 1; \
		in=$(2)/5_4_eco_$$mode.odb; \
	done; \
	cp $$in $(2)/5_5_eco_edited.odb
endef

define ROUTE_ECO_ROUTE
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_6_eco_route ECO_EDIT=0 \
		ECO_IN=$(2)/5_5_eco_edited.odb ECO_OUT=$(2)/5_route.odb ECO_ROUTE=$(ECO_ROUTE_MODE) \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_func.sdc ECO_LOG=$(3)/eco_route.txt ECO_EDITED=$(3)/eco_edited.txt \
		ECO_REROUTE_FILE=$(ECO_REROUTE_FILE)
	cp $(2)/5_route_base.sdc $(2)/5_route.sdc
endef

# Setup ECO by SLVT twins alone (ECO_SWAP_ONLY=1), timed on sign-off's
# parasitics ($(5)): a twin keeps its footprint and pins, so no cell moves and
# no wire changes, and the result is written straight to 5_route.odb. A
# session for each mode of ECO_MODES in turn, from 5_route_base.odb.
define ROUTE_ECO_SWAP
	if [ ! -f $(2)/5_route_base.odb ] || [ $(2)/5_3_fillcell.odb -nt $(2)/5_route_base.odb ]; then \
		cp $(2)/5_route.odb $(2)/5_route_base.odb; \
		cp $(2)/5_route.sdc $(2)/5_route_base.sdc; \
	fi
	test -e $(5) || { echo "eco: no sign-off parasitics $(5)"; exit 1; }
	rm -f $(3)/eco_swap_edited.txt
	in=$(2)/5_route_base.odb; \
	for mode in $(ECO_MODES); do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_swap_$$mode \
			ECO_IN=$$in ECO_OUT=$(2)/5_4_swap_$$mode.odb ECO_ROUTE=0 ECO_SWAP_ONLY=1 ECO_SPEF=$(5) \
			ECO_SETUP_ROUNDS=$(ECO_SETUP_ROUNDS) \
			ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_$$mode.sdc ECO_LOG=$(3)/eco_swap_$$mode.txt \
			ECO_EDITED=$(3)/eco_swap_edited.txt || exit 1; \
		in=$(2)/5_4_swap_$$mode.odb; \
	done; \
	cp $$in $(2)/5_route.odb
	cp $(2)/5_route_base.sdc $(2)/5_route.sdc
endef

define ROUTE_ECO
	$(call ROUTE_ECO_EDIT,$(1),$(2),$(3),$(4),$(5))
	$(call ROUTE_ECO_ROUTE,$(1),$(2),$(3),$(4))
endef
