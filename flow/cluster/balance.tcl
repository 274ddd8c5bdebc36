# TRUNK BALANCE
# The top's registers must be clocked the engine's internal latency after the engine clk pins, column
# tap by tap. Delay stages go in behind the register fork while even the latest tap is early, and then
# ahead of each register tap that is still early. If a tap comes late, the stages go in behind the
# engine fork instead, which moves the target.
source constraints/engine_budget.tcl
# the engine's mean flip-flop latency at SS, which its views were written with
source $::env(ENGINE_VIEWS)/engine_clock.tcl
source $::env(COMMON_FLOW_DIR)/clock_procs.tcl
set delay_buffer BUFx4_ASAP7_75t_SL
set tolerance 12                          ;# ps, about half a delay stage
set max_delay_stages 40

# The tree stage balances on placement parasitics, the global-route stage again on its routes.
# Its stages get a name prefix of their own, since the first pass's names stay in the database.
if {![info exists ::balance_parasitics]} {
  set ::balance_parasitics -placement
}
if {![info exists ::balance_prefix]} {
  set ::balance_prefix clock_balance_delay
}
# Global routes read the top's register trees later than the routed wires do. In run c15 the registers
# lay from 501.0 to 511.6 ps by tap at SS on global routes (about 509 ps on average), and at 490.3 ps on
# average on the routed cluster's extraction (midway between early and late arrival, the measure of this
# balance), 19 ps earlier, while the west engine clk pins moved from 243.6 to 244.5 ps to 236.2 to
# 241.7 ps. Flat timing then clocked the top 12 ps ahead of the west engines' flip-flops, and the top's
# earliest register set the skew. The balance on global routes aims 19 ps later, which leaves the top
# within the engines' window if the pins move as in c15.
if {![info exists ::balance_register_offset]} {
  set ::balance_register_offset 0.0
}

set block [ord::get_db_block]
set tap_pins [lmap column {0 1 2 3} {pin_by_name clock_trunk_tap_$column Y}]
set register_taps {0 1 2 3 west east}

# Mean register arrival under each register tap, found by walking up from each register's clock pin
# through the tree builder's buffers.
proc tap_means {block register_taps} {
  estimate_parasitics $::balance_parasitics
  set sums [dict create]
  set counts [dict create]
  foreach tap $register_taps {
    dict set sums $tap 0.0
    dict set counts $tap 0
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    # odb keeps the brackets of generate loops escaped, the timer does not
    set name [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name not found in the database"
    }
    set driver $inst
    set tap ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set clock_pin [expr {$driver eq $inst ? [$inst findITerm CLK] : [$driver findITerm A]}]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} break
      set output [[$clock_pin getNet] getFirstOutput]
      if {$output eq "NULL"} break
      set driver [$output getInst]
      if {[regexp {^clock_register_tap_(\S+)$} [$driver getName] -> tap]} break
    }
    if {$tap eq ""} {
      # a register whose clock path the walk does not follow back to a tap (the core reset
      # synchronizer's in run c07) counts with the nearest tap
      set nearest ""
      foreach candidate $register_taps {
        set distance [expr {abs([lindex [location [$block findInst clock_register_tap_$candidate]] 0] - [lindex [location $inst] 0])}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $candidate
          set best $distance
        }
      }
      set tap $nearest
    }
    dict set sums $tap [expr {[dict get $sums $tap] + [dict get $corners slow] * 1e12}]
    dict incr counts $tap
  }
  return [lmap tap $register_taps {expr {[dict get $counts $tap] ? [dict get $sums $tap] / [dict get $counts $tap] : 0.0}}]
}

# Hook scripts are sourced inside a procedure, so the stage count lives in the global namespace.
# The tree builder's wire repair can split a fork's net, so loads that were given together may hang on
# different nets by now: each net gets a stage of its own, which delays every load alike. One stage for
# loads of two nets would leave the other net's driver with nothing to drive (run c07: wire15499).
set ::balance_stages 0

# A stage at the fork takes the master of the driver that it follows: a BUFx4 there drove the long
# wires of both sides in its place and added 114 ps at once, where the gap was 29 to 77 ps (run c13t).
proc driver_master {loads} {
  return [[[[[[lindex $loads 0] getNet] getFirstOutput] getInst] getMaster] getName]
}

proc add_stage {loads cell x y} {
  set by_net [dict create]
  foreach load $loads {
    dict lappend by_net [[$load getNet] getName] $load
  }
  set stages {}
  set block [ord::get_db_block]
  dict for {net_name net_loads} $by_net {
    set name ${::balance_prefix}_$::balance_stages
    incr ::balance_stages
    lappend stages [insert_stage $name $cell [$block findNet $net_name] $net_loads $x [expr {$y + 0.27 * ([llength $stages])}]]
  }
  return [lindex $stages 0]
}

# ENGINE TAPS
# The engine taps are brought within the tolerance of the latest one first.
for {set round 0} {1} {incr round} {
  estimate_parasitics $::balance_parasitics
  # arrivals are computed on demand, as a slack query does
  sta::worst_slack_cmd max
  set arrivals [lmap pin $tap_pins {lindex [pin_arrival_range clk [list $pin]] 0}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "Engine taps, round %d: %s ps" $round [join [lmap arrival $arrivals {format %.1f $arrival}] " "]]
  set early {}
  foreach arrival $arrivals column {0 1 2 3} {
    if {$arrival < $latest - $tolerance} {
      lappend early $column
    }
  }
  if {[llength $early] == 0} break
  if {$::balance_stages >= $max_delay_stages} {
    error "the engine taps are still apart after $::balance_stages delay stages"
  }
  foreach column $early {
    set tap [$block findInst clock_trunk_tap_$column]
    lassign [location $tap] x tap_y
    set stage [add_stage [list [$tap findITerm A]] $delay_buffer [expr {$x - 3.0}] $tap_y]
    set group [$block findGroup station_$column]
    if {$group ne "NULL"} {
      $group addInst $stage
    }
  }
}

# REGISTER TAPS
lassign [location [$block findInst clock_trunk_centre]] fork_x fork_y
for {set round 0} {1} {incr round} {
  set means [tap_means $block $register_taps]
  lassign [pin_arrival_range clk $tap_pins] engine_min engine_max
  set target [expr {($engine_min + $engine_max) / 2.0 + $engine_clock_mean + $::balance_register_offset}]
  puts [format "Trunk round %d: engine taps %.1f to %.1f ps, registers by tap (columns 0 to 3, west, east) %s ps, target %.1f ps" \
    $round $engine_min $engine_max [join [lmap mean $means {format %.1f $mean}] " "] $target]
  if {$::balance_stages >= $max_delay_stages} {
    error "the trunk is still off its target after $::balance_stages delay stages"
  }
  set latest [tcl::mathfunc::max {*}$means]
  set earliest [tcl::mathfunc::min {*}$means]
  set y [expr {$fork_y + 0.27 * ($round % 8)}]
  if {$earliest > $target + $tolerance} {
    set loads [list [[$block findInst clock_trunk_fork_west] findITerm A] [[$block findInst clock_trunk_fork_east] findITerm A]]
    add_stage $loads [driver_master $loads] [expr {$fork_x - 4.0}] $y
  } elseif {$latest > $target + $tolerance} {
    # a late tap can only be met by moving the target, so the engines get a stage too
    set loads [list [[$block findInst clock_trunk_fork_west] findITerm A] [[$block findInst clock_trunk_fork_east] findITerm A]]
    add_stage $loads [driver_master $loads] [expr {$fork_x - 4.0}] $y
  } elseif {$latest < $target - $tolerance} {
    set loads [list [[$block findInst clock_register_fork_west] findITerm A] [[$block findInst clock_register_fork_east] findITerm A]]
    add_stage $loads [driver_master $loads] [expr {$fork_x + 4.0}] $y
  } else {
    set early {}
    foreach mean $means tap $register_taps {
      if {$mean < $target - $tolerance} {
        lappend early $tap
      }
    }
    if {[llength $early] == 0} break
    foreach tap_name $early {
      set tap [$block findInst clock_register_tap_$tap_name]
      lassign [location $tap] x tap_y
      set stage [add_stage [list [$tap findITerm A]] $delay_buffer [expr {$x + 3.0}] $tap_y]
      set group [$tap getGroup]
      if {$group ne "NULL"} {
        $group addInst $stage
      }
    }
  }
}

# Every buffer and inverter of the clock network must still drive something.
assert_clock_buffers_drive $block

# Supplies first, because global_connect skips cells that are marked do not touch.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|register|balance)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
