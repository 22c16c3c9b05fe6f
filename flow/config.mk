PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export PLATFORM         = asap7
export DESIGN_NAME      = vvc_alf
export DESIGN_NICKNAME  = vvc_alf
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/func.sdc

# run-time copy of the kit without the withdrawn macro
export PLATFORM_DIR     = $(PROJECT_ROOT)/build/platform/asap7

# macros, black boxes from their views
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT      ?= LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc
# register arrays (window banks, queues) stay flops; the large stores are macros
export SYNTH_MEMORY_MAX_BITS = 16384

# the stock full and half adder map gives slow carry chains at 1 GHz
export ADDER_MAP_FILE     =

# corners for the stages after synthesis
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN  = 20

# routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
