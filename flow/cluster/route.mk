# FINAL REPORT
# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/mesh_rc.tcl
