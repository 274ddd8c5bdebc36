# GLOBAL ROUTE
# As in the engine, the route keeps the tree stage's repair, because repair on global-route parasitics
# (run c06) worked for over 15 minutes on 3,976 setup endpoints without an end.
export SKIP_INCREMENTAL_REPAIR = 1
# Every register of the merger's east end is fed across the west edge of its region, and the global
# router leaves one overflow a gcell in the region's first gcell column (36 and 47 in all after 60 rounds
# and 27 minutes a call, runs c13u and c13v1), with the region's clock buffers inside it or not (c13w1).
# The detailed router, which sees the tracks themselves, takes that column; ten rounds keep each of
# the step's four global routes near ten minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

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
