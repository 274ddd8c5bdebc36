# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl
