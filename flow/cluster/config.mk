export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CLUSTER_FLOW_DIR = $(PROJECT_DIR)/flow/cluster
export COMMON_FLOW_DIR = $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cluster
export DESIGN_NICKNAME = cluster

# SOURCES
# The engine is a hardened block. Its RTL stays out, and synthesis takes the cell from its Liberty.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/cluster/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
export SDC_FILE = $(CLUSTER_FLOW_DIR)/cluster_flow.sdc
export SYNTH_BLACKBOXES = engine

# ENGINE VIEWS
# The engine's hand-off views: its abstract, a Liberty file for each corner and its layout.
export ENGINE_VIEWS ?= $(PROJECT_DIR)/build/engine/abstract
export ENGINE_LEF = $(ENGINE_VIEWS)/engine.lef
export ENGINE_SLOW_LIB = $(ENGINE_VIEWS)/engine_slow.lib
export ENGINE_FAST_LIB = $(ENGINE_VIEWS)/engine_fast.lib
export ADDITIONAL_LEFS = $(ENGINE_LEF)
# The engine's own layout goes into the cluster's GDS. The SRAMs inside it are the kit's empty stubs.
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/engine.gds
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_LIBS = $(ENGINE_SLOW_LIB)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_FAST_LIB)

# SYNTHESIS
# Synthesis maps at the slow corner. The first Vt gives the flip-flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1250
export POST_SYNTH_TCL = $(CLUSTER_FLOW_DIR)/scan_swap.tcl

# FLOORPLAN
# Two rows of four engines face a horizontal spine. The die follows from the engine outline
# in its LEF, the channel between neighbours, the spine and the margin at the die edge.
export CLUSTER_CHANNEL = 12.0
export CLUSTER_SPINE = 44.0
export CLUSTER_MARGIN_X = 6.048
export CLUSTER_MARGIN_Y = 6.48
export CLUSTER_CORE_INSET = 1.08
export CLUSTER_GRID_X = 0.432
export CLUSTER_GRID_Y = 2.16
CLUSTER_OUTLINE := $(shell tclsh $(CLUSTER_FLOW_DIR)/outline.tcl $(ENGINE_LEF))
export DIE_AREA = 0 0 $(word 1,$(CLUSTER_OUTLINE)) $(word 2,$(CLUSTER_OUTLINE))
export CORE_AREA = $(word 3,$(CLUSTER_OUTLINE)) $(word 4,$(CLUSTER_OUTLINE)) \
                   $(word 5,$(CLUSTER_OUTLINE)) $(word 6,$(CLUSTER_OUTLINE))
export FOOTPRINT_TCL = $(CLUSTER_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_FLOW_DIR)/engines.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(CLUSTER_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW_DIR)/scan_stitch.tcl
# The placement optimizer after legalization moves fenced registers out of their regions.
export ENABLE_DPO = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The trunk and the upper levels of the register trees route on M6 and M7, whose wires have 12 ohm/um
# against 19 to 20 on M4 and M5; their leaf nets stay on the signal layers. The trunk took 274 to 277 ps
# to the engine pins on the platform's M4 and up (runs c07 to c11).
export MIN_CLK_ROUTING_LAYER = M6
# Global-route layer adjustment (flow/cluster/fastroute.tcl), in every session that routes globally.
export FASTROUTE_TCL = $(CLUSTER_FLOW_DIR)/fastroute.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1

# STAGES
# The tree and routing settings stand in files of their own, so that a change redoes only those stages.
include $(CLUSTER_FLOW_DIR)/clock.mk
include $(CLUSTER_FLOW_DIR)/route.mk
