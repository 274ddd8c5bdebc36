source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# A trial global route of the placed cells, kept in the report only. A few rip-up rounds are enough to
# show where the channels overflow.
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
