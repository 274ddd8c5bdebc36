# FLIP-FLOP SWAP

# Every plain flip-flop becomes the scan flip-flop, with the same clock, data and output nets and its
# scan enable on the enable port. Any other kind of flip-flop or latch has no scan twin and stops the
# flow. Instances named by the keep patterns (synchronizers) stay as they are and join no chain.
proc scan_swap_flops {plain_pattern scan_cell enable_port {keep {}}} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    error "scan cell $scan_cell is not loaded"
  }
  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    error "scan enable port $enable_port is missing"
  }
  set enable_net [$enable_term getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set kept_by_name 0
    foreach pattern $keep {
      if {[string match $pattern [$inst getName]]} {
        set kept_by_name 1
      }
    }
    if {$kept_by_name} {
      incr kept
    } elseif {[string match $plain_pattern $master_name]} {
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$flop findITerm $pin] connect $net
        }
      }
      [$flop findITerm SE] connect $enable_net
      incr swapped
    } elseif {[string match SDF* $master_name]} {
      incr kept
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan twin"
    }
  }
  puts "Scan swap: $swapped flip-flops to $scan_cell, $kept left as they were"
  return $swapped
}

# CHAIN STITCH

proc scan_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The flip-flop nearest to a point, among those not yet taken.
proc scan_nearest {point flops taken_name} {
  upvar $taken_name taken
  set best ""
  set best_distance 0
  foreach flop $flops {
    if {[info exists taken([$flop getName])]} continue
    set distance [scan_distance $point [scan_center $flop]]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set taken([$best getName]) 1
  return $best
}

# A strip of flip-flops is walked up its west half and down its east half, row band by row band,
# so that a chain starts and ends at the edge where its ports are.
proc scan_walk {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [scan_center $flop] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $key $flop]
    } else {
      lappend down [list $row [expr {-$key}] $flop]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "net $name already exists"
  }
  return $net
}

proc scan_new_cell {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master_name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Loads on a port net that drive nothing (a buffer put on an unused input) go, and so do the drivers
# of a port net that is cut loose (the tie cell of an output tied low in RTL).
proc scan_prune {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] || [llength $loads]} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_prune $input
    }
  }
}

proc scan_port_term {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan port $name is missing"
  }
  if {[$term getNet] eq "NULL"} {
    $term connect [scan_new_net "scan_port_$name"]
  }
  set unused {}
  foreach iterm [[$term getNet] getITerms] {
    set inst [$iterm getInst]
    set used 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set used 1
      }
    }
    if {[$iterm isInputSignal] && !$used} {
      lappend unused $inst
    }
  }
  foreach inst $unused {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        odb::dbNet_destroy [$output getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  return $term
}

# Stitches every scan flip-flop into chains on IN_PORT[i] and OUT_PORT[i], in place. The scan cell has
# only QN, so each hop inverts. A chain with an odd count of flip-flops ends in an inverter, so that every
# chain passes its input unchanged to its output. Each port gets a buffer of its own.
# Flip-flops behind one clock gate share a subtree once the tree is built, while neighbours behind
# different gates can stand 70 ps apart and need hold buffers on every shift path between them. A strip
# is therefore walked one gated clock at a time, the groups in order of their mean height.
proc scan_walk_groups {flops band} {
  set groups [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set keyed {}
  dict for {name members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex [scan_center $flop] 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order {*}[scan_walk [lindex $item 1] $band]
  }
  return $order
}

proc scan_stitch_chains {scan_pattern count in_port out_port buffer_cell inverter_cell report_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < 2 * $count} {
    error "only [llength $flops] scan flip-flops for $count chains"
  }

  # Ends of each chain, next to its ports
  array set taken {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set in_term($chain) [scan_port_term "$in_port\[$chain\]"]
    set out_term($chain) [scan_port_term "$out_port\[$chain\]"]
    set first($chain) [scan_nearest [scan_center $in_term($chain)] $flops taken]
    set last($chain) [scan_nearest [scan_center $out_term($chain)] $flops taken]
  }

  # Strips from west to east, one a chain
  set rest {}
  foreach flop $flops {
    if {![info exists taken([$flop getName])]} {
      lappend rest [list [lindex [scan_center $flop] 0] $flop]
    }
  }
  set rest [lsort -integer -index 0 $rest]
  set band [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set report [open $report_file w]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * [llength $rest] / $count}]
    set to [expr {($chain + 1) * [llength $rest] / $count - 1}]
    set strip {}
    foreach item [lrange $rest $from $to] {
      lappend strip [lindex $item 1]
    }
    set order [concat [list $first($chain)] [scan_walk_groups $strip $band] [list $last($chain)]]

    # Scan input and its buffer
    set in_net [$in_term($chain) getNet]
    set buffer [scan_new_cell $buffer_cell "scan_in_buffer_$chain" [scan_center $first($chain)]]
    [$buffer findITerm A] connect $in_net
    set net [scan_new_net "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    [$first($chain) findITerm SI] connect $net

    # Flip-flop to flip-flop
    set previous $first($chain)
    foreach flop [lrange $order 1 end] {
      set output [$previous findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [scan_new_net "scan_[$previous getName]_qn"]
      }
      [$flop findITerm SI] connect [$output getNet]
      set previous $flop
    }

    # Scan output, inverted back for an odd chain
    set output [$previous findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_new_net "scan_[$previous getName]_qn"]
    }
    set tail [$output getNet]
    set inverted [expr {[llength $order] % 2}]
    if {$inverted} {
      set inverter [scan_new_cell $inverter_cell "scan_out_inverter_$chain" [scan_center $previous]]
      [$inverter findITerm A] connect $tail
      set tail [scan_new_net "scan_out_inverted_$chain"]
      [$inverter findITerm Y] connect $tail
    }
    set buffer [scan_new_cell $buffer_cell "scan_out_buffer_$chain" [scan_center $previous]]
    [$buffer findITerm A] connect $tail
    set old [$out_term($chain) getNet]
    $out_term($chain) disconnect
    if {$old ne "NULL"} {
      scan_prune $old
    }
    set net [scan_new_net "scan_out_buffered_$chain"]
    $out_term($chain) connect $net
    [$buffer findITerm Y] connect $net

    puts "Scan chain $chain: [llength $order] flip-flops, output inverter [expr {$inverted ? "yes" : "no"}]"
    puts $report "chain $chain $in_port\[$chain\] $out_port\[$chain\] length [llength $order] inverter $inverted"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
  }
  close $report
}
