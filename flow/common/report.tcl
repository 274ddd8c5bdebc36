source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/place_summary.rpt
set report [open $report_file w]

proc line {text} {
  puts $::report $text
  puts $text
}

# CELLS AND AREA
# Utilization counts standard cells with taps but without fill or decap, plus macros, over the core.
set cells 0
set registers 0
set cell_area 0.0
set macro_area 0.0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name]} {
    incr registers
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    incr vt($flavor)
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target 54.0
set needed [expr {($cell_area + $macro_area) / ($target / 100.0)}]

line "Standard cells: $cells (scan flip-flops $registers)"
line [format "Standard cell area: %.0f um2, macro area %.0f um2, core %.1f x %.1f um (%.0f um2)" \
  $cell_area $macro_area $core_width $core_height $core_area]
line [format "Utilization: %.1f%%" $utilization]
line [format "Core for %.0f%%: %.0f um2, %.1f x %.1f um at the same width" \
  $target $needed $core_width [expr {$needed / $core_width}]]
line [format "Vt share of cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $vt(L) / $cells}] [expr {100.0 * $vt(R) / $cells}] [expr {100.0 * $vt(SL) / $cells}]]

# TIMING
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  line [format "Setup at %s: WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
line "Setup violating endpoints: [sta::endpoint_violation_count max]"
line [format "Hold WNS over both corners: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format summary \
  >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} \
  -format full_clock_expanded >> $report_file
report_checks -path_delay min -group_path_count 5 -format summary >> $report_file

puts "Summary in $report_file"
