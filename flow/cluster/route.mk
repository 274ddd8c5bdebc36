# GLOBAL ROUTE
# As in the engine, the route keeps the tree stage's repair, because repair on global-route parasitics
# (run c06) worked for over 15 minutes on 3,976 setup endpoints without an end.
export SKIP_INCREMENTAL_REPAIR = 1
# The layer adjustment is set again ahead of the stage's first route.
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW_DIR)/fastroute.tcl

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/mesh_rc.tcl

# REPAIR ON GLOBAL ROUTES
# After global routing, slew, setup and hold are repaired once on the global routes' parasitics and the
# design is routed globally again (flow/common/grt_repair.tcl). The margins allow for what detailed
# routing took from the engine of run e06: setup fell about 85 ps and hold about 40 ps at FF from the tree
# stage's repair to the routed sign-off, and slew missed on 405 pins. The cluster's slew margin is 30%:
# at 20% (run c09), 12 pins still missed at SS after detailed routing, the worst by 8%.
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW_DIR)/grt_balance.tcl
export GRT_REPAIR_SETUP_MARGIN = 30
export GRT_REPAIR_HOLD_MARGIN = 15
export GRT_REPAIR_SLEW_MARGIN = 30
