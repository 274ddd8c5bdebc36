source $::env(COMMON_FLOW_DIR)/ports.tcl
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "CHECK FAIL: $message"
}

proc pass {message} {
  puts "check: $message"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc on_side {box side} {
  set die [$::block getDieArea]
  switch $side {
    south { expr {[$box yMin] == [$die yMin]} }
    north { expr {[$box yMax] == [$die yMax]} }
    west { expr {[$box xMin] == [$die xMin]} }
    east { expr {[$box xMax] == [$die xMax]} }
    default { error "unknown side $side" }
  }
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

# SETTINGS
# Every line of the settings files must be a comment, an include, an assignment or a continuation of one.
set settings {}
foreach path $::env(CHECK_CONFIG) {
  set continued 0
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set text [string trim $line]
    if {$continued} {
      set continued [string match {*\\} $text]
      continue
    }
    if {$text eq "" || [string index $text 0] eq "#" || [string match "include *" $text]} continue
    if {[regexp {^(export\s+)?([A-Z0-9_]+)\s*(:|\?|\+)?=\s*(.*)$} $text -> export name kind value]} {
      dict set settings $name [string trim $value " \\"]
      set continued [string match {*\\} $text]
    } else {
      fail "$path:$number is not an assignment: $text"
    }
  }
  close $file
}
foreach name {MAX_ROUTING_LAYER DIE_AREA} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(CHECK_CONFIG)"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  if {[dict get $settings MAX_ROUTING_LAYER] ne $target_top_layer} {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], the top layer is $target_top_layer"
  } else {
    pass "MAX_ROUTING_LAYER $target_top_layer"
  }
}
set die [$block getDieArea]
if {[dict exists $settings DIE_AREA]} {
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
  set wanted [dict get $settings DIE_AREA]
  if {[llength $wanted] != 4 || [tcl::mathfunc::max {*}[lmap a $outline b $wanted {expr {abs($a - $b)}}]] > 0.001} {
    fail "the database outline $outline is not the settings' DIE_AREA $wanted"
  } else {
    pass "outline $outline um"
  }
}

# UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization > $target_utilization} {
  fail [format "utilization %.1f%% is over %.1f%%" $utilization $target_utilization]
} else {
  pass [format "utilization %.1f%% (at most %.1f%%)" $utilization $target_utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    if {[[$inst getMaster] getName] ne $target_macro_master} {
      fail "macro [$inst getName] is a [[$inst getMaster] getName]"
    }
  }
}
if {[llength $macros] != $target_macro_count} {
  fail "[llength $macros] macros, expected $target_macro_count"
}
set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] != $target_macro_rows} {
  fail "macros stand in [dict size $rows] rows, expected $target_macro_rows"
}
set edge [$core yMax]
foreach y [lsort -integer -decreasing [dict keys $rows]] {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
  set top [[[lindex $row 0] getBBox] yMax]
  if {$edge - $top > 1.0 * $dbu} {
    fail "macro row at y [um $y] is [um [expr {$edge - $top}]] um below the row above or the north edge"
  }
  set edge $y
  set channels {}
  foreach {west east} $row {
    if {$east eq ""} {
      fail "macro [$west getName] has no partner"
      break
    }
    set orients [list [$west getOrient] [$east getOrient]]
    if {$orients ne $target_macro_pair} {
      fail "macros [$west getName] and [$east getName] are $orients, expected $target_macro_pair"
    }
    lappend channels [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  }
  if {[llength $channels] && [tcl::mathfunc::min {*}$channels] <= 0} {
    fail "a facing pair at y [um $y] has no pin channel"
  } elseif {[llength $channels]} {
    pass "macro row at y [um $y]: pin channels [lmap c $channels {um $c}] um"
  }
}

# Keep-out around every macro
set keepout [expr {round($target_macro_keepout * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMax] > [$halo xMin] - $keepout && [$box xMin] < [$halo xMax] + $keepout &&
        [$box yMax] > [$halo yMin] - $keepout && [$box yMin] < [$halo yMax] + $keepout} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies within $target_macro_keepout um of macro [$macro getName]"
      }
    }
  }
}
if {!$intruders} {
  pass "no standard cell within $target_macro_keepout um of a macro"
}

# PORTS
set terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_pin_layer} {
          fail "supply pin [$term getName] has a shape on [[$box getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  lappend terms $term
  if {![on_side [$term getBBox] $target_pin_side]} {
    fail "port [$term getName] is not on the $target_pin_side edge"
  }
}
pass "[llength $terms] signal ports checked for the $target_pin_side edge"

set far 0
foreach term $terms {
  set name [$term getName]
  set exempt 0
  foreach pattern $target_unregistered_ports {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} continue
  set registers [port_registers $name]
  if {![llength $registers]} {
    incr far
    fail "port $name has no register"
    continue
  }
  lassign [center [$term getBBox]] x y
  set nearest {}
  foreach inst $registers {
    lassign [center [$inst getBBox]] rx ry
    lappend nearest [expr {hypot($rx - $x, $ry - $y) / $dbu}]
  }
  set distance [tcl::mathfunc::min {*}$nearest]
  if {$distance > $target_port_register_distance} {
    incr far
    fail [format "port %s is registered %.1f um from its pin" $name $distance]
  }
}
if {!$far} {
  pass "every port is registered within $target_port_register_distance um of its pin"
}

# SCAN
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match $target_scan_cell $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    fail "[$inst getName] is a $name, not a scan flip-flop"
  }
}

# Each chain is traced back from its output port through repeaters and flip-flops to its input port.
set lengths {}
for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
  set in_term [$block findBTerm "$target_scan_in\[$chain\]"]
  set out_term [$block findBTerm "$target_scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    fail "scan chain $chain has no ports"
    continue
  }
  set net [$out_term getNet]
  set length 0
  set inversions 0
  set complete 0
  while {$net ne "NULL"} {
    if {[lsearch -exact [$net getBTerms] $in_term] >= 0} {
      set complete 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $target_scan_cell $master]} {
      if {[dict get $scan_flops [$inst getName]]} {
        fail "[$inst getName] is in scan chain $chain twice or in two chains"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr length
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr inversions [string match INV* $master]
      set net [[$inst findITerm A] getNet]
    } else {
      fail "scan chain $chain passes through [$inst getName], a $master"
      break
    }
  }
  if {!$complete} {
    fail "scan chain $chain does not reach $target_scan_in\[$chain\] from $target_scan_out\[$chain\]"
  } elseif {$inversions % 2} {
    fail "scan chain $chain inverts ($length flip-flops)"
  } else {
    pass "scan chain $chain: $length flip-flops, passes its data unchanged"
    lappend lengths $length
  }
}
set outside [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$outside} {
  fail "$outside scan flip-flops are in no chain"
}
if {[llength $lengths] == $target_scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  fail "scan chains are unbalanced: $lengths"
}

# Every scan enable pin reaches the scan enable port through repeaters.
set enable_term [$block findBTerm $target_scan_enable]
set stray 0
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  while {$net ne "NULL" && [lsearch -exact [$net getBTerms] $enable_term] < 0} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$net eq "NULL"} {
    incr stray
  }
}
if {$stray} {
  fail "$stray scan flip-flops do not take $target_scan_enable on SE"
} else {
  pass "every scan flip-flop takes $target_scan_enable"
}

# ROUTING LAYERS
set top [layer_number $target_top_layer]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? "NULL" : [$box getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach term $terms {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fail "port [$term getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
