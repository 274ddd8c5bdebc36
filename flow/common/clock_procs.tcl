# Shared by the engine's SRAM branch and the cluster's trunk. Times are in ps at SS, midway between
# the early and late arrival, as the SDC's port budgets count them.

# Flat instance names in odb already escape the brackets of generate loops as get_pins wants them.
proc pin_by_name {instance pin} {
  set found [get_pins $instance/$pin]
  if {[llength $found] != 1} {
    error "pin $instance/$pin not found"
  }
  return $found
}

proc place_at {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Mean arrival of the clock at the registers, macros left out.
proc register_mean_arrival {clock} {
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  dict for {pin corners} $registers {
    set sum [expr {$sum + [dict get $corners slow]}]
  }
  return [expr {$sum / [dict size $registers] * 1e12}]
}

# Earliest and latest arrival of the clock's rising edge at the pins.
proc pin_arrival_range {clock pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow] * 1e12}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# A buffer on a new net of its own, placed at the given point. Edits go through odb, whose callbacks
# keep the timer's network in step.
proc make_buffer {name cell x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  place_at $name $x $y
  return $inst
}

# A buffer between a net and some of its loads (odb terminals).
proc insert_stage {name cell net loads x y} {
  set inst [make_buffer $name $cell $x $y]
  set out [[$inst findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  return $inst
}

# Fails when a buffer or inverter fed from a clock net drives a net without loads, as a stage inserted for loads
# that hung on two nets once left (run c07: wire15499).
proc assert_clock_buffers_drive {block} {
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      # the tree builder's dummy loads leave their outputs unconnected
      if {$net ne "NULL" && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
        error "clock buffer [$inst getName] drives a net with no load: [$net getName]"
      }
    }
  }
}
