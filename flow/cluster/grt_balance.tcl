# REPAIR ON GLOBAL ROUTES
source $::env(COMMON_FLOW_DIR)/grt_repair.tcl

# TRUNK BALANCE ON GLOBAL ROUTES
# The tree stage balanced the top's registers to 566 to 582 ps at SS on placement parasitics, and the
# routed cluster reached them from 498.5 to 632.1 ps (run c11), so the balance is read again on the
# repaired design's global routes, and the design is routed globally once more for its stages. It
# comes after the repair, because a repair after stages inserted on global routes stopped with EST-0104
# (inconsistent parasitics state) even after a full global route (trials on c11's views).
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]
# The first pass left its trunk cells do-not-touch, and this one sets them so again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(trunk|register|balance)_} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set ::balance_parasitics -global_routing
set ::balance_prefix clock_balance_grt_delay
set ::balance_register_offset 19.0      ;# ps, the top's register trees from global routes to extraction (c15)
source $::env(CLUSTER_FLOW_DIR)/balance.tcl
detailed_placement
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
