# REPAIR ON GLOBAL-ROUTE PARASITICS
# Sourced after global routing (POST_GLOBAL_ROUTE_TCL). The stock repair at this step reroutes
# incrementally after every move and did not end (runs e06 and c06), and repair after detailed routing
# is not open to this flow: a router started on the routed database in a new session routed every net
# again over the old wires (2.77 million violations after its first pass, engine of run e06). So slew,
# capacitance, setup and hold are repaired here once on the global routes' parasitics, the cells are
# legalized, and the whole design is routed globally again, so that detailed routing starts from
# guides that hold the repair.
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set grt_setup_margin [expr {[info exists ::env(GRT_REPAIR_SETUP_MARGIN)] ? $::env(GRT_REPAIR_SETUP_MARGIN) : 0}]
set grt_hold_margin [expr {[info exists ::env(GRT_REPAIR_HOLD_MARGIN)] ? $::env(GRT_REPAIR_HOLD_MARGIN) : 0}]
set grt_slew_margin [expr {[info exists ::env(GRT_REPAIR_SLEW_MARGIN)] ? $::env(GRT_REPAIR_SLEW_MARGIN) : 0}]

proc grt_repair_report {label} {
  puts [format "Global-route repair, %s: setup WNS %.1f ps, hold WNS %.1f ps, slew violations %d, capacitance violations %d" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# A second round repairs on the new routes: after the first, rerouting took the engine from setup
# +59.3 ps on the repaired estimate to -99.5 ps with 186 slew violations (run e12), and detailed routing
# to -182.1 ps.
set grt_repair_rounds 2
estimate_parasitics -global_routing
grt_repair_report "before"
for {set grt_round 1} {$grt_round <= $grt_repair_rounds} {incr grt_round} {
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin -verbose
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $grt_hold_margin -verbose
  detailed_placement
  check_placement -verbose
  global_connect

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  grt_repair_report "after round $grt_round"
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [sta::max_slew_violation_count] == 0
      && [sta::max_capacitance_violation_count] == 0} {
    break
  }
}
