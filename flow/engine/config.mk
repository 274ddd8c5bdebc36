export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ENGINE_FLOW_DIR = $(PROJECT_DIR)/flow/engine
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine

# SOURCES
# The SRAM is a black box from its LEF and Liberty, so its own model stays out of synthesis.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/engine_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The SRAM has a typical view only, which both corners share.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Synthesis maps at the slow corner. The first Vt gives the flip-flops and clock buffers. The coder's
# record and block buffers are flip-flop arrays above the stock memory limit.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_MEMORY_MAX_BITS = 16384
export POST_SYNTH_TCL = $(ENGINE_FLOW_DIR)/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# REPORTS
export SKIP_REPORT_METRICS = 1

# STAGES
# Each stage's settings stand in a file of their own, so that a change redoes only that stage and later ones.
include $(ENGINE_FLOW_DIR)/floorplan.mk
include $(ENGINE_FLOW_DIR)/place.mk
include $(ENGINE_FLOW_DIR)/clock.mk
include $(ENGINE_FLOW_DIR)/route.mk
