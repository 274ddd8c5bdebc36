# GLOBAL ROUTE
# As in the engine, the route keeps the tree stage's repair, because repair on global-route parasitics
# (run c06) worked for over 15 minutes on 3,976 setup endpoints without an end.
export SKIP_INCREMENTAL_REPAIR = 1

# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/mesh_rc.tcl
