# the stages set the same cells aside as synthesis
export FLOW_DONT_USE = $(DONT_USE)

ROUTE_COMMON = $(STAGE_COMMON) flow/summary.tcl flow/flavours.tcl
STREAM_INPUTS = $(PLATFORM_COPY)/config.mk

.PHONY: cts global-route route eco swap final gds layout-picture clock-report views write-views check-views

cts: place
	$(call openroad_stage,cts,flow/cts.tcl,$(FLOW_BUILD)/5_cts.odb,$(FLOW_BUILD)/4_place.odb $(ROUTE_COMMON) flow/scan_enable_tree.tcl)

# Congested edges that the global route may leave to the detailed router. The bound keeps a
# global route that has failed outright out of a two-hour detailed route; route_10's router
# cleared 215 edges, and the frozen RTL's global route leaves 271 (route_12), which no detailed
# route has yet been given.
FLOW_OVERFLOW_LIMIT ?= 400
export FLOW_OVERFLOW_LIMIT
global-route: private FLOW_SETTINGS += overflow_limit=$(FLOW_OVERFLOW_LIMIT)
global-route: cts
	$(call openroad_stage,global_route,flow/global_route.tcl,$(FLOW_BUILD)/6_global.odb,$(FLOW_BUILD)/5_cts.odb $(ROUTE_COMMON))

# the detailed router runs alone, on all but one core
ROUTE_THREADS := 14

route: global-route
	$(call openroad_stage,route,flow/route.tcl,$(FLOW_BUILD)/6_route.odb,$(FLOW_BUILD)/6_global.odb $(ROUTE_COMMON),$(ROUTE_THREADS))

# Electrical repair on the extracted routed database, with a second route of the nets that it
# touches (flow/eco_metal.tcl), then the clock tree's and the critical paths' threshold flavours on
# the extracted parasitics, which keep every wire. FLOW_ECO_TIMING_REPAIR=1 adds hold and setup
# repair to the metal ECO, whose detailed route then takes about as long as the first.
FLOW_ECO_TIMING_REPAIR ?= 0
export FLOW_ECO_TIMING_REPAIR
eco: private FLOW_SETTINGS += eco_timing_repair=$(FLOW_ECO_TIMING_REPAIR)
eco: route
	$(call openroad_stage,eco,flow/eco.tcl,$(FLOW_BUILD)/6_eco.odb,$(FLOW_BUILD)/6_route.odb $(ROUTE_COMMON) flow/extract.tcl flow/eco_metal.tcl flow/eco_route.tcl,$(ROUTE_THREADS))

swap: eco
	$(call openroad_stage,swap,flow/swap.tcl,$(FLOW_BUILD)/6_swap.odb,$(FLOW_BUILD)/6_eco.odb $(FLOW_BUILD)/6_eco.spef $(ROUTE_COMMON) flow/clock_flavours.tcl)

final: swap
	$(call openroad_stage,final,flow/finish.tcl,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/6_swap.odb $(ROUTE_COMMON))

clock-report: final
	$(call openroad_stage,clock_report,scripts/clock_report.tcl,$(FLOW_BUILD)/reports/clock_arrival.rpt,$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(STAGE_COMMON))

# klayout steps, hashed like the others
define klayout_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@if FLOW_SETTINGS="$(FLOW_SETTINGS)" $(HASH) check $(1) $(3) $(2) $(4); then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
		rm -f $(3); \
		klayout -zz -r $(2) $(5) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
			{ tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
		$(HASH) save $(1) $(3); \
	fi
endef

gds: final
	$(call klayout_stage,gds,flow/stream_gds.py,$(FLOW_BUILD)/6_final.gds,$(FLOW_BUILD)/6_final.def $(STREAM_INPUTS),\
		-rd platform=$(PLATFORM_COPY) -rd design=vvc_alf \
		-rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$(FLOW_BUILD)/6_final.gds)

# the routed cells by unit and the macros, drawn as boxes
layout-picture: final
	$(call openroad_stage,layout_units,flow/layout_units.tcl,$(FLOW_BUILD)/layout_units.txt,$(FLOW_BUILD)/6_final.odb,1)
	$(call klayout_stage,layout_picture,flow/layout_picture.py,$(FLOW_BUILD)/layout.png,$(FLOW_BUILD)/layout_units.txt,\
		-rd units_file=$(FLOW_BUILD)/layout_units.txt -rd png_file=$(FLOW_BUILD)/layout.png)

# hand-off views: abstract, a timing model for each corner, netlist, parasitics, GDS and constraints
# the SRAM libraries are set in the design config, which only ORFS reads
$(FLOW_BUILD)/typical_libraries.tcl: flow/config.mk flow/route.mk $(PLATFORM_COPY)/config.mk
	$(ORFS) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
		| sed -n 's/^\(TC_NLDM_LIB_FILES\|ADDITIONAL_LIBS\): *//p' | paste -sd ' ' \
		| sed 's/.*/set TYPICAL_LIB_FILES {&}/' > $@.partial
	test "$$(wc -l < $@.partial)" = 1
	grep -q fakeram_256x128 $@.partial && grep -q fakeregfile_128x64 $@.partial
	mv $@.partial $@

VIEW_INPUTS = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v \
	$(FLOW_BUILD)/libraries.tcl $(FLOW_BUILD)/typical_libraries.tcl constraints/func.sdc constraints/shift.sdc flow/views.tcl

views: gds $(FLOW_BUILD)/typical_libraries.tcl
	@$(MAKE) --no-print-directory write-views
	@$(MAKE) --no-print-directory check-views

# the views of the databases in the build folder, without the stages before them
write-views:
	@for input in $(VIEW_INPUTS); do \
		test -s $$input || { echo "views: $$input is missing or empty"; exit 1; }; \
	done
	rm -rf $(FLOW_BUILD)/views $(FLOW_BUILD)/reports/views_*
	@mkdir -p $(FLOW_BUILD)/logs
	@for corner in slow typical fast; do \
		echo "views: $$corner corner, log in $(FLOW_BUILD)/logs/views_$$corner.log"; \
		FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) VIEW_CORNER=$$corner \
			openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl \
			> $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	ls -l $(FLOW_BUILD)/views

# the views against the ports, floorplan, budgets and the withdrawn macro; a missing input is a failure
check-views:
	@mkdir -p $(FLOW_BUILD)/logs
	python3 scripts/check_views.py $(FLOW_BUILD) > $(FLOW_BUILD)/logs/check_views.log 2>&1; \
		status=$$?; cat $(FLOW_BUILD)/logs/check_views.log; exit $$status
