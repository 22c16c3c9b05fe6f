FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   := 7
FLOW_BUILD     ?= build/flow
KIT_PLATFORM   := $(FLOW_HOME)/platforms/asap7
PLATFORM_COPY  := build/platform/asap7
WITHDRAWN      := fakeram7_256x256
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))

# kit cells that synthesis must not pick; the platform overwrites this list, so it goes on
# the command line. DFFHQx4 has no scan twin.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_WORK      := $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS   := $(ORFS_WORK)/results/asap7/vvc_alf/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(abspath $(RTL_FILES))"

FLOW_SETTINGS = $(DONT_USE) $(ASAP7_USE_VT)
HASH = FLOW_BUILD=$(FLOW_BUILD) flow/stage_hash.sh

.PHONY: platform check-withdrawn-macro synth floorplan pdn global-place place place-timing \
	check-place check-floorplan ci-flow clean-flow

# technology set-up
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(KIT_PLATFORM)/config.mk
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -a $(KIT_PLATFORM) $(PLATFORM_COPY).partial
	find $(PLATFORM_COPY).partial -name '*$(WITHDRAWN)*' -print -delete
	if grep -rl '$(WITHDRAWN)' $(PLATFORM_COPY).partial; then \
		echo "$(WITHDRAWN) is still referenced in the platform copy"; exit 1; fi
	mv $(PLATFORM_COPY).partial $(PLATFORM_COPY)
	touch $@

# passes only when a netlist that instantiates the withdrawn macro fails to build, and the
# same netlist on the replacement macro builds; a netlist goes through read_verilog, whose
# error names the missing module
PROBE := $(FLOW_BUILD)/withdrawn
check-withdrawn-macro: platform
	rm -rf $(PROBE) && mkdir -p $(PROBE)
	printf 'module probe (input clk, input [7:0] addr, input [127:0] wdata, output [127:0] rdata);\n  %s u_ram (.clk(clk), .ce_in(1'"'"'b1), .we_in(1'"'"'b0), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));\nendmodule\n' \
		$(WITHDRAWN) > $(PROBE)/withdrawn.v
	sed 's/$(WITHDRAWN)/fakeram_256x128/' $(PROBE)/withdrawn.v > $(PROBE)/replacement.v
	printf 'create_clock -name clk -period 1000 [get_ports clk]\n' > $(PROBE)/probe.sdc
	for design in withdrawn replacement; do \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
			WORK_HOME=$(abspath $(PROBE))/$$design NUM_CORES=$(FLOW_THREADS) \
			DESIGN_NAME=probe DESIGN_NICKNAME=probe SYNTH_HDL_FRONTEND= \
			VERILOG_FILES=$(abspath $(PROBE))/$$design.v SDC_FILE=$(abspath $(PROBE))/probe.sdc \
			synth > $(PROBE)/$$design.log 2>&1; \
		echo $$? > $(PROBE)/$$design.status; \
	done
	test "$$(cat $(PROBE)/replacement.status)" = 0 || { echo "the replacement probe did not build"; exit 1; }
	test "$$(cat $(PROBE)/withdrawn.status)" != 0 || { echo "the withdrawn macro built"; exit 1; }
	grep -h 'ERROR.*$(WITHDRAWN)' $(PROBE)/withdrawn.log $(PROBE)/withdrawn/logs/asap7/probe/base/*.log
	echo "$(WITHDRAWN) fails the build as required"

# synthesis
$(FLOW_BUILD)/libraries.tcl: flow/config.mk $(PLATFORM_COPY)/config.mk
	mkdir -p $(FLOW_BUILD)
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		| sed -n 's/^\(SLOW\|FAST\)_LIB_FILES: *\(.*\)/set \1_LIB_FILES {\2}/p' > $@.partial
	test "$$(wc -l < $@.partial)" = 2
	mv $@.partial $@

# synthesis reads only the clock period from the SDC
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk $(PLATFORM_COPY)/config.mk
SYNTH_CLOCKS = $(shell grep -h '^create_clock' constraints/func.sdc)
synth: platform $(FLOW_BUILD)/libraries.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	@if FLOW_SETTINGS="$(FLOW_SETTINGS) $(SYNTH_CLOCKS)" $(HASH) check synth $(FLOW_BUILD)/1_synth.odb $(SYNTH_INPUTS); then \
		echo "synth: inputs unchanged"; \
	else \
		echo "synth: running, log in $(FLOW_BUILD)/logs/1_synth.log"; \
		rm -f $(FLOW_BUILD)/1_synth.odb $(FLOW_BUILD)/1_synth.v; \
		$(ORFS) clean_synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 && \
		$(ORFS) synth >> $(FLOW_BUILD)/logs/1_synth.log 2>&1 || \
			{ grep -E 'ERROR|Error' $(FLOW_BUILD)/logs/1_synth.log | head -20; exit 1; }; \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v; \
		cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb; \
		$(HASH) save synth $(FLOW_BUILD)/1_synth.odb; \
	fi

# own stages, each from the previous database
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@if FLOW_SETTINGS="$(FLOW_SETTINGS)" $(HASH) check $(1) $(3) $(2) $(4); then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
		rm -f $(3); \
		FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(or $(5),$(FLOW_THREADS)) \
			openroad -exit -no_init -threads $(or $(5),$(FLOW_THREADS)) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
			{ tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
		$(HASH) save $(1) $(3); \
	fi
endef

STAGE_COMMON = flow/open.tcl $(FLOW_BUILD)/libraries.tcl constraints/func.sdc

floorplan: synth
	$(call openroad_stage,floorplan,flow/floorplan.tcl,$(FLOW_BUILD)/2_floorplan.odb,$(FLOW_BUILD)/1_synth.odb flow/pin_order.txt $(STAGE_COMMON))

pdn: floorplan
	$(call openroad_stage,pdn,flow/pdn.tcl,$(FLOW_BUILD)/3_pdn.odb,$(FLOW_BUILD)/2_floorplan.odb $(STAGE_COMMON))

global-place: pdn
	$(call openroad_stage,global_place,flow/global_place.tcl,$(FLOW_BUILD)/4_global.odb,$(FLOW_BUILD)/3_pdn.odb $(STAGE_COMMON) flow/scan_enable_tree.tcl)

place: global-place
	$(call openroad_stage,place,flow/place.tcl,$(FLOW_BUILD)/4_place.odb,$(FLOW_BUILD)/4_global.odb $(STAGE_COMMON) flow/flavours.tcl flow/scan_enable_tree.tcl)

# CI's global placement, without the timing-driven passes, which take about 40 minutes
check-place: export FLOW_CHECK_PLACEMENT = 1
check-place: pdn
	$(call openroad_stage,check_place,flow/global_place.tcl,$(FLOW_BUILD)/4_check.odb,$(FLOW_BUILD)/3_pdn.odb $(STAGE_COMMON) flow/scan_enable_tree.tcl)

place-timing: place
	$(call openroad_stage,place_timing,flow/place_timing.tcl,$(FLOW_BUILD)/reports/4_place_timing.rpt,$(FLOW_BUILD)/4_place.odb $(STAGE_COMMON))

# floorplan and scan targets on CI's placement; always runs
check-floorplan: check-place
	@mkdir -p $(FLOW_BUILD)/logs
	CHECK_ODB=$(FLOW_BUILD)/4_check.odb FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
		> $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 || true
	cat $(FLOW_BUILD)/logs/check_floorplan.log
	grep -q '^FLOORPLAN PASS' $(FLOW_BUILD)/logs/check_floorplan.log

# synthesis through global placement, for every landing
ci-flow: check-withdrawn-macro check-floorplan

clean-flow:
	rm -rf $(FLOW_BUILD)
