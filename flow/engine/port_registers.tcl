source $::env(COMMON_FLOW_DIR)/ports.tcl

# PORT REGISTERS
# Each port's register is placed next to its pin and fixed there before global placement, because the
# placer would pull registers with a wide fanout (fill_data, rst_n) deep into the core. The clock, the
# scan enable and the scan ports have no register here: the scan stitch puts the chain ends by their pins.
set unregistered {clk scan_en scan_in* scan_out*}
set band 8.0                              ;# um above the core's south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_south [[$block getCoreArea] yMin]

# Free stretches of the rows in the band, between the taps and end caps already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] - $core_south >= $band * $dbu} continue
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
foreach row $rows {
  lassign $row y west east
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMax] > $west && [$box xMin] < $east} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set start $west
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $start} {
      lappend gaps [list $start [lindex $span 0]]
    }
    set start [expr {max($start, [lindex $span 1])}]
  }
  if {$start < $east} {
    lappend gaps [list $start $east]
  }
  set free($y) $gaps
}

# Registers in pin order, each at the free spot nearest its pin
set wanted {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] ne "SIGNAL"} continue
  set skip 0
  foreach pattern $unregistered {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} continue
  set registers [port_registers $name]
  if {![llength $registers]} {
    utl::warn FLW 901 "port $name has no register next to it"
    continue
  }
  set pin [$term getBBox]
  foreach inst $registers {
    lappend wanted [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
  }
}

set count 0
foreach item [lsort -integer -index 0 $wanted] {
  lassign $item pin_x inst
  if {[$inst isFixed]} continue
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row y west east site orient
    set index 0
    foreach gap $free($y) {
      lassign $gap from to
      if {$to - $from >= $width} {
        set x [expr {min(max($pin_x - $width / 2, $from), $to - $width)}]
        set x [expr {$west + (($x - $west + $site - 1) / $site) * $site}]
        if {$x + $width <= $to} {
          set cost [expr {abs($x + $width / 2 - $pin_x) + ($y - $core_south)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x $orient]
          }
        }
      }
      incr index
    }
  }
  if {![llength $best]} {
    error "no room for [$inst getName] in the port band"
  }
  lassign $best cost y index x orient
  lassign [lindex $free($y) $index] from to
  set pieces {}
  if {$x > $from} {
    lappend pieces [list $from $x]
  }
  if {$to > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $to]
  }
  set free($y) [lreplace $free($y) $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr count
}
puts "Port registers: $count placed by their pins"
