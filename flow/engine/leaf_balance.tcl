# LEAF BALANCE
# The tree builder balances the 174 gated branches against the free ones coarsely: the routed engine's
# flip-flops were clocked over a 92 ps spread at SS (run e06), nearly all of the 100 ps that the
# specification allows across both levels. Every leaf, a clock buffer or clock gate that drives
# flip-flops, is timed by the mean arrival of its flip-flops; each leaf that is more than the tolerance
# early against the target gets one small delay stage ahead of its clock input per round. The target
# lies the allowed spread below the 99th percentile of the leaf means, so the latest flip-flops keep
# their arrival and the early ones come up to the rest; the percentile keeps a few late leaves from
# pulling the whole tree up. On the tree of run e06 the leaves lay from 268.8 to 357.2 ps, most of
# them between 290 and 330 ps.
source $::env(COMMON_FLOW_DIR)/clock_procs.tcl
set leaf_spread 40.0                      ;# ps from the 99th percentile leaf mean to the target
set leaf_percentile 0.99
set leaf_tolerance 6.0                    ;# ps, about half a stage
set leaf_rounds 6
set leaf_stage_cell BUFx2_ASAP7_75t_L       ;# ahead of a leaf driver's clock input: one load
# A stage ahead of a leaf's registers drives their clock pins, so it is sized by their number. The
# BUFx2 stages of the release run drove up to 15 clock pins at 93.2 ps at TT against the 60 ps limit
# (e13: 666 of 9,362 clock pins over it; c13: 131 of 4,328). On placement parasitics at TT, with the
# e13 tree, the worst stage output slew by register count was:
#   registers      BUFx2 L   BUFx4f L   BUFx6f L
#   1 to 3            41.7       23.2       16.9
#   4 to 6            49.0       26.6       19.4
#   7 to 10           75.2       40.2       28.7
#   11 to 15          83.5       44.6       31.7
set ::leaf_register_stages {3 BUFx2_ASAP7_75t_L 8 BUFx4f_ASAP7_75t_L 1000000 BUFx6f_ASAP7_75t_L}

proc leaf_register_stage_cell {count} {
  foreach {most cell} $::leaf_register_stages {
    if {$count <= $most} {
      return $cell
    }
  }
  error "no leaf stage cell for $count registers"
}

set block [ord::get_db_block]

# Leaf means at SS: {driver instance name} -> mean arrival in ps.
proc leaf_means {block} {
  estimate_parasitics -placement
  set ::leaf_registers [dict create]
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name not found in the database"
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {![dict exists $sums $driver_name]} {
      dict set sums $driver_name 0.0
    }
    dict set sums $driver_name [expr {[dict get $sums $driver_name] + [dict get $corners slow] * 1e12}]
    dict incr counts $driver_name
    dict lappend ::leaf_registers $driver_name [$inst findITerm CLK]
  }
  set means [dict create]
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return $means
}

# The clock input of a leaf driver: A of a buffer or inverter, CLK of a clock gate.
proc leaf_clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

set stages 0
for {set round 0} {$round <= $leaf_rounds} {incr round} {
  set means [leaf_means $block]
  set values [lsort -real [dict values $means]]
  set latest [lindex $values end]
  set earliest [lindex $values 0]
  set high [lindex $values [expr {int(floor($leaf_percentile * ([llength $values] - 1)))}]]
  set target [expr {$high - $leaf_spread}]
  set early {}
  dict for {name mean} $means {
    if {$mean < $target - $leaf_tolerance} {
      lappend early $name
    }
  }
  puts [format "Leaf balance, round %d: %d leaves from %.1f to %.1f ps (99th percentile %.1f), target %.1f ps, %d early, %d stages so far" \
    $round [dict size $means] $earliest $latest $high $target [llength $early] $stages]
  if {[llength $early] == 0 || $round == $leaf_rounds} break
  foreach name $early {
    set driver [$block findInst $name]
    set registers [dict get $::leaf_registers $name]
    set output [[lindex $registers 0] getNet]
    lassign [location $driver] x y
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] > [llength $registers] + 1} {
      # A driver that also feeds other clock cells: the stage goes ahead of its registers alone, since
      # one ahead of the driver delays the whole subtree, its latest registers too (run c13t: the
      # cluster's leaves all rose by a stage a round, from 345.2 to 477.1 ps up to 454.0 to 585.5 ps).
      insert_stage clock_leaf_delay_$stages [leaf_register_stage_cell [llength $registers]] $output $registers $x $y
    } else {
      set input [leaf_clock_input $driver]
      if {$input eq "NULL"} {
        error "leaf $name has no clock input"
      }
      insert_stage clock_leaf_delay_$stages $leaf_stage_cell [$input getNet] [list $input] $x $y
    }
    incr stages
  }
}
puts "Leaf balance: $stages delay stages"
