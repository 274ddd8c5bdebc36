# PLACEMENT
# The coder's 2,368 ring flip-flops and their 64 gated trees pack above the result ports, where the
# clock tree and hold buffers took the first global route to 76% local density and a horizontal
# overflow that did not clear. A lower target spreads them before the tree comes in.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl
