# Timing ECO on a routed database, one recipe for both levels, see
# flow/common/eco_timing.tcl.
# $(1): the level's flow command with its thread count, $(2): its results
# folder, $(3): its reports folder, $(4): lane or top (names the SDCs).
# The routed database is kept as 5_route_base.odb and every run starts from
# it: shift mode first, then func, each a session of edits; then a session
# that routes (ROUTE_ECO_ROUTE): only the nets of the cells that the two
# sessions added or resized (ECO_ROUTE_MODE incremental, the default), or
# every net from a fresh global route (1, where the func session routes). The
# result is written as 5_route.odb, which the final stage takes. A newer
# detailed route replaces the base. The edits and the route are two recipes,
# so that the edits can run beside another level's detailed route, which
# needs the memory that the route session needs.
ECO_ROUTE_MODE ?= incremental
ECO_REROUTE_FILE ?=

define ROUTE_ECO_EDIT
	if [ ! -f $(2)/5_route_base.odb ] || [ $(2)/5_3_fillcell.odb -nt $(2)/5_route_base.odb ]; then \
		cp $(2)/5_route.odb $(2)/5_route_base.odb; \
		cp $(2)/5_route.sdc $(2)/5_route_base.sdc; \
	fi
	rm -f $(3)/eco_edited.txt
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_shift \
		ECO_IN=$(2)/5_route_base.odb ECO_OUT=$(2)/5_4_eco_shift.odb ECO_ROUTE=0 \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_shift.sdc ECO_LOG=$(3)/eco_shift.txt ECO_EDITED=$(3)/eco_edited.txt
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_func \
		ECO_IN=$(2)/5_4_eco_shift.odb \
		ECO_OUT=$(2)/$(if $(filter incremental,$(ECO_ROUTE_MODE)),5_5_eco_func.odb,5_route.odb) \
		ECO_ROUTE=$(if $(filter incremental,$(ECO_ROUTE_MODE)),0,1) \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_func.sdc ECO_LOG=$(3)/eco_func.txt ECO_EDITED=$(3)/eco_edited.txt
endef

define ROUTE_ECO_ROUTE
	$(if $(filter incremental,$(ECO_ROUTE_MODE)),$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
		RUN_LOG_NAME_STEM=5_6_eco_route ECO_EDIT=0 \
		ECO_IN=$(2)/5_5_eco_func.odb ECO_OUT=$(2)/5_route.odb ECO_ROUTE=incremental \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_func.sdc ECO_LOG=$(3)/eco_route.txt ECO_EDITED=$(3)/eco_edited.txt \
		ECO_REROUTE_FILE=$(ECO_REROUTE_FILE))
	cp $(2)/5_route_base.sdc $(2)/5_route.sdc
endef

define ROUTE_ECO
	$(call ROUTE_ECO_EDIT,$(1),$(2),$(3),$(4))
	$(call ROUTE_ECO_ROUTE,$(1),$(2),$(3),$(4))
endef
