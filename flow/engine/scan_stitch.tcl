source $::env(COMMON_FLOW_DIR)/scan.tcl

scan_stitch_chains SDFH* 4 scan_in scan_out BUFx2_ASAP7_75t_L INVx1_ASAP7_75t_L \
  $::env(REPORTS_DIR)/scan_chains.txt
