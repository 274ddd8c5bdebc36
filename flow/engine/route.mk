# GLOBAL ROUTE
# Repair on global-route parasitics (run e06) added 475 hold endpoints' buffers and then spent over
# 20 minutes in the incremental route without an end, so the stock repair stays off and the repair
# below takes its place.
export SKIP_INCREMENTAL_REPAIR = 1

# REPAIR ON GLOBAL ROUTES
# After global routing, slew, setup and hold are repaired once on the global routes' parasitics and the
# design is routed globally again (flow/common/grt_repair.tcl). The margins allow for what detailed
# routing took from the engine of run e06: setup fell about 85 ps and hold about 40 ps at FF from the tree
# stage's repair to the routed sign-off, and slew missed on 405 pins.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/grt_repair.tcl
export GRT_REPAIR_SETUP_MARGIN = 30
export GRT_REPAIR_HOLD_MARGIN = 15
export GRT_REPAIR_SLEW_MARGIN = 20
