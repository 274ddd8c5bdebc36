# CLOCK TRUNK
# The trunk runs from the clk pin at mid-south up the channel between the middle columns to the centre
# of the spine. There it forks into two balanced trees along the spine, one for the engines and one for
# the top's own registers: a branch buffer halfway between the columns of each half and a tap over every
# column. An engine tap drives the clk pins of its column's two engines. A register tap drives the top's
# registers nearest its column, with a tree of the stock builder below it, and the input port and the
# merger at the two ends of the spine have register taps of their own, because their registers carry
# the stream budgets and must be clocked within 30 ps of the mean. Sourced before the tree is built, so
# that the builder sees the register taps as its roots.
source $::env(COMMON_FLOW_DIR)/clock_procs.tcl
set trunk_buffer BUFx16f_ASAP7_75t_SL

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine_master [[ord::get_db] findMaster engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
source $::env(CLUSTER_FLOW_DIR)/outline.tcl
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# ENGINES BY COLUMN
set column_engines [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $engine_master} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  set column -1
  foreach column_west $column_x index {0 1 2 3} {
    if {abs($column_west - $x) < 0.01} {
      set column $index
    }
  }
  if {$column < 0} {
    error "engine [$inst getName] at x = $x um stands in no column"
  }
  dict lappend column_engines $column $inst
}
if {[dict size $column_engines] != 4 || [llength [concat {*}[dict values $column_engines]]] != 8} {
  error "found [llength [concat {*}[dict values $column_engines]]] engines in [dict size $column_engines] columns, expected 8 in 4"
}

# TAPS
# Both taps of a column stand over the engines' clk pins, inside the column station's fence, so they
# join the fence's group.
set root_net [[$block findBTerm clk] getNet]
set sinks [$root_net getITerms]
set column_centre {}
for {set column 0} {$column < 4} {incr column} {
  set engines [dict get $column_engines $column]
  set box [[[lindex $engines 0] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend column_centre $x
  set group [$block findGroup station_$column]
  foreach kind {trunk register} offset {-1.0 1.0} {
    set tap [make_buffer clock_${kind}_tap_$column $trunk_buffer $x [expr {$spine_middle + $offset}]]
    if {$group ne "NULL"} {
      $group addInst $tap
    }
  }
  foreach inst $engines {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    $iterm connect [[[$block findInst clock_trunk_tap_$column] findITerm Y] getNet]
  }
}

# PORT TAPS
# The input port's registers (west) and the merger's (east) each get a tap at their centroid.
foreach end {west east} {
  set points {}
  foreach iterm $sinks {
    if {[$iterm getNet] eq $root_net && [string match $end.* [[$iterm getInst] getName]]} {
      lappend points [location [$iterm getInst]]
    }
  }
  if {[llength $points] == 0} {
    error "no $end port registers on clk"
  }
  set tap [make_buffer clock_register_tap_$end $trunk_buffer {*}[centroid $points]]
  foreach iterm $sinks {
    if {[$iterm getNet] eq $root_net && [string match $end.* [[$iterm getInst] getName]]} {
      # a tap among fenced registers joins their fence
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL" && [$tap getGroup] eq "NULL"} {
        $group addInst $tap
      }
      $iterm disconnect
      $iterm connect [[$tap findITerm Y] getNet]
    }
  }
  puts "Clock trunk: [llength $points] $end port registers on their own tap"
}

# Every other sink of clk moves to the register tap of the nearest column.
set moved 0
foreach iterm $sinks {
  if {[$iterm getNet] ne $root_net} continue
  lassign [location [$iterm getInst]] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_centre $column]) < abs($x - [lindex $column_centre $nearest])} {
      set nearest $column
    }
  }
  $iterm disconnect
  $iterm connect [[[$block findInst clock_register_tap_$nearest] findITerm Y] getNet]
  incr moved
}
puts "Clock trunk: 8 engine clk pins on 4 engine taps, $moved top sinks on 4 register taps"

# BRANCHES, CENTRE AND RISE
set clock_x [expr {[[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin] / double($dbu)}]
set root [make_buffer clock_trunk_root $trunk_buffer $clock_x 2.0]
[$root findITerm A] connect $root_net
set rise [make_buffer clock_trunk_rise $trunk_buffer $clock_x [expr {$spine_bottom / 2.0}]]
[$rise findITerm A] connect [[$root findITerm Y] getNet]
set centre [make_buffer clock_trunk_centre $trunk_buffer $clock_x $spine_middle]
[$centre findITerm A] connect [[$rise findITerm Y] getNet]
# Each side of each tree has a fork of its own at the centre and a repeater halfway to its branch, so
# that both sides have the same stages. With one fork for both sides, the tree builder's wire repair
# split the 343 um fork net with one buffer more on the east, whose engine taps came 21 ps late, and
# the balance delayed the west taps to match (run c14).
foreach kind {trunk register} offset {-1.0 1.0} {
  foreach side {west east} pair {{0 1} {2 3}} direction {-1.0 1.0} {
    set x [expr {([lindex $column_centre [lindex $pair 0]] + [lindex $column_centre [lindex $pair 1]]) / 2.0}]
    set y [expr {$spine_middle + $offset}]
    set fork [make_buffer clock_${kind}_fork_$side $trunk_buffer [expr {$clock_x + 2.0 * $direction}] $y]
    [$fork findITerm A] connect [[$centre findITerm Y] getNet]
    set repeater [make_buffer clock_${kind}_repeater_$side $trunk_buffer [expr {($clock_x + $x) / 2.0}] $y]
    [$repeater findITerm A] connect [[$fork findITerm Y] getNet]
    set branch [make_buffer clock_${kind}_$side $trunk_buffer $x $y]
    [$branch findITerm A] connect [[$repeater findITerm Y] getNet]
    foreach column $pair {
      [[$block findInst clock_${kind}_tap_$column] findITerm A] connect [[$branch findITerm Y] getNet]
    }
    if {$kind eq "register"} {
      [[$block findInst clock_register_tap_$side] findITerm A] connect [[$branch findITerm Y] getNet]
    }
  }
}
# The tree builder repeats the trunk's long wires itself, so the trunk is held only after it
# (balance.tcl).
global_connect

# SPACING
# The trunk's nets are made here, so the tree builder gives them no non-default rule. Without one, two
# signal nets ran beside the east repeater's net on M6 in c15 and coupled 16.9 fF to it, and the east
# engine taps came 15 to 21 ps after the west ones once routed, level on global routes. The nets along
# the spine, from each fork to its repeater and from the repeater to the branch and on to the taps,
# get double spacing on M6 and M7, where they run. The taps' nets into the station fences stay on the
# default rule: with the rule there, global routing gave it up on two of them, each time starting its
# overflow iterations again, and took ten times as long (trials ctrial2 and ctrial3).
create_ndr -name clock_trunk_spacing -spacing {M6 *2 M7 *2}
set spaced 0
foreach kind {trunk register} {
  foreach side {west east} {
    foreach name [list clock_${kind}_fork_$side clock_${kind}_repeater_$side clock_${kind}_$side] {
      assign_ndr -ndr clock_trunk_spacing -net [[[[$block findInst $name] findITerm Y] getNet] getName]
      incr spaced
    }
  }
}
puts "Clock trunk: double spacing on M6 and M7 for $spaced nets"
