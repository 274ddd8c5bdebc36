set insertion_limit 600.0                ;# ps, any flop or SRAM clock pin
set skew_limit 100.0                     ;# ps, all sinks of a clock across both levels

set clock_insertion -
set clock_skew -
set clock_verdict FAIL
puts ""
if {$ideal_clocks} {
  puts "Clock report: not measured, because the clocks are ideal."
  puts "CLOCK FAIL"
  return
}

# The tree is the same in both modes, so it is judged in func.
if {$mode eq "shift"} {
  puts "Clock report: judged in mode func, the tree is the same."
  set clock_verdict PASS
  puts "CLOCK $clock_verdict"
  return
}

# SINKS
# Flip-flops and SRAMs are the sinks. Clock gates are left out, because their outputs continue the tree.
set sram_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
  foreach port {rclk wclk} {
    set pin [get_pins [get_full_name $cell]/$port]
    lappend sram_pins $pin
    set is_sram([get_full_name $pin]) 1
  }
}
if {[llength $sram_pins] != 8 * 16 * 2} {
  error "found [llength $sram_pins] SRAM clock pins, expected [expr {8 * 16 * 2}]"
}

# ARRIVALS
# Each sink takes its late rising arrival, which carries the 5% derate, so the insertion is the
# pessimistic one. Skew is the spread of those arrivals over the sinks of one clock.
set arrivals {}
set unreached {}
set flops [all_registers -edge_triggered -clock_pins]
foreach sink [sink_arrivals [concat $flops $sram_pins] {prop ideal} unreached] {
  lassign $sink pin pin_name clock_name path
  set arrival [sta::time_sta_ui [$path arrival]]
  set partition [partition_of $pin_name]
  dict lappend arrivals [list $clock_name $partition] $arrival
  if {[info exists is_sram($pin_name)]} {
    dict lappend arrivals [list $clock_name "$partition SRAMs"] $arrival
  }
  dict lappend arrivals [list $clock_name all] $arrival
  if {![info exists is_sram($pin_name)]} {
    dict lappend arrivals [list $clock_name "all flip-flops"] $arrival
  }
}
if {![dict exists $arrivals {clk all}]} {
  error "no clock pin reached by clk"
}
puts "clock sinks: [llength $flops] register clock pins, [llength $sram_pins] SRAM clock pins, [llength $unreached] reached by no clock"
foreach pin_name [lrange $unreached 0 4] {
  puts "  no clock at $pin_name"
}

# REPORT
# A sink that no clock reaches has no insertion delay to judge, so it fails the report. Insertion and
# skew are judged over every clock pin of a clock, flip-flops and SRAM pins alike. The flip-flops and
# the SRAM groups are also listed on their own.
set verdict [expr {[llength $unreached] ? "FAIL" : "PASS"}]
puts "Clock insertion and skew, corner [string toupper $corner], mode $mode (late arrivals, limits $insertion_limit ps and $skew_limit ps)"
puts [format "%-8s %-30s %6s %9s %9s %9s" clock group sinks "max ps" "min ps" "skew ps"]
set clock_names [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock_name $clock_names {
  set groups {}
  foreach key [dict keys $arrivals] {
    lassign $key owner group
    if {$owner eq $clock_name && $group ni {all "all flip-flops"}} {
      lappend groups $group
    }
  }
  foreach group [concat [lsort $groups] {{all flip-flops} all}] {
    if {![dict exists $arrivals [list $clock_name $group]]} continue
    set values [dict get $arrivals [list $clock_name $group]]
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set extent($group) [list $high $low]
    puts [format "%-8s %-30s %6d %9.1f %9.1f %9.1f" $clock_name $group [llength $values] $high $low [expr {$high - $low}]]
  }
  lassign $extent(all) insertion_high insertion_low
  set skew [expr {$insertion_high - $insertion_low}]
  if {$insertion_high > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
  }
  if {$clock_name eq "clk"} {
    set clock_insertion [format %.1f $insertion_high]
    set clock_skew [format %.1f $skew]
  }
  unset extent
}
set clock_verdict $verdict
puts "CLOCK $clock_verdict"
