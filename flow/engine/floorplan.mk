# FLOORPLAN
# The outline is as wide as the cluster's 2:1 die needs (width = height + 16.5 um with four columns,
# 12 um channels and a 44 um spine) and as large as 54% utilization needs once the tree and hold
# repair are in. The core is held to whole rows and sites and the width to the cluster's 0.432 um grid.
export DIE_AREA = 0 0 159.84 142.56
export CORE_AREA = 1.08 1.08 158.76 141.48
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_TAPCELL_TCL = $(ENGINE_FLOW_DIR)/port_registers.tcl
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
