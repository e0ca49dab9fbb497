# Timing ECO on a routed database, one recipe for both levels, see
# flow/common/eco_timing.tcl.
# $(1): the level's flow command with its thread count, $(2): its results
# folder, $(3): its reports folder, $(4): lane or top (names the SDCs).
# The routed database is kept as 5_route_base.odb and every run starts from
# it: shift mode first (edits only), then func, which routes again. The
# result is written as 5_route.odb, which the final stage takes. A newer
# detailed route replaces the base.
define ROUTE_ECO
	if [ ! -f $(2)/5_route_base.odb ] || [ $(2)/5_3_fillcell.odb -nt $(2)/5_route_base.odb ]; then \
		cp $(2)/5_route.odb $(2)/5_route_base.odb; \
		cp $(2)/5_route.sdc $(2)/5_route_base.sdc; \
	fi
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_shift \
		ECO_IN=$(2)/5_route_base.odb ECO_OUT=$(2)/5_4_eco_shift.odb ECO_ROUTE=0 \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_shift.sdc ECO_LOG=$(3)/eco_shift.txt
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_func \
		ECO_IN=$(2)/5_4_eco_shift.odb ECO_OUT=$(2)/5_route.odb ECO_ROUTE=1 \
		ECO_SDC=$(CURDIR)/constraints/zfp_$(4)_func.sdc ECO_LOG=$(3)/eco_func.txt
	cp $(2)/5_route_base.sdc $(2)/5_route.sdc
endef
