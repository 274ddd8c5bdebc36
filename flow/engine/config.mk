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

# FLOORPLAN
# Trial outline. The core is held to whole rows and sites, and its height leaves about 8% of cell
# area for the clock tree and hold repair on top of the placed netlist, to end near 54%.
export DIE_AREA = 0 0 128 178.0
export CORE_AREA = 1.08 1.08 126.90 176.85
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(ENGINE_FLOW_DIR)/port_registers.tcl
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# REPORTS
export SKIP_REPORT_METRICS = 1
