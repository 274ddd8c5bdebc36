proc eco_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# find_timing_paths gives the worst path of each path group, so the worst slack is the least of them.
# Taking the first alone read +103.6 ps of setup at SS on the routed cluster of run c17, from the group
# of a register's scan enable, while the clk group's worst was +5.2 ps.
proc eco_worst {path_delay corner} {
  set ends [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "ECO check: no $path_delay path at $corner"
  }
  set worst [[lindex $ends 0] slack]
  foreach end $ends {
    set worst [expr {min($worst, [$end slack])}]
  }
  return [expr {$worst * 1e12}]
}

proc eco_figures {} {
  set figures [dict create \
    setup_slow [eco_worst max slow] \
    hold_slow [eco_worst min slow] \
    hold_fast [eco_worst min fast] \
    slew_slow [llength [eco_slew_violators slow]] \
    slew_fast [llength [eco_slew_violators fast]]]
  set parsed [expr {max([dict get $figures slew_slow], [dict get $figures slew_fast])}]
  if {[sta::max_slew_violation_count] > 0 && $parsed == 0} {
    error "ECO check: the slew report could not be read"
  }
  return $figures
}

proc eco_print {label figures} {
  puts [format "ECO %s: setup %.1f ps at slow, hold %.1f ps at slow and %.1f ps at fast, slew violations %d at slow and %d at fast" \
    $label [dict get $figures setup_slow] [dict get $figures hold_slow] [dict get $figures hold_fast] \
    [dict get $figures slew_slow] [dict get $figures slew_fast]]
}

# A slack counts as worse only when it is negative and more than 2 ps below the input's: a rerouted
# neighbour moves a path by a ps or two on extraction (e12c: hold -5.0 ps on 29 endpoints became
# -6.0 ps on one), and that alone does not stop the stage.
proc eco_compare {before after} {
  set worse {}
  foreach key {setup_slow hold_slow hold_fast} {
    set old [dict get $before $key]
    set new [dict get $after $key]
    if {$new < 0 && $new < $old - 2.0} {
      lappend worse [format "%s %.1f ps (input %.1f ps)" $key $new $old]
    }
  }
  foreach key {slew_slow slew_fast} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend worse "$key [dict get $after $key] (input [dict get $before $key])"
    }
  }
  return $worse
}

# A cell's Vt flavours share its layout, so a swap keeps every wire and the extracted parasitics.
proc eco_vt_neighbour {master step} {
  set flavours {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $flavours $vt] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name $base[lindex $flavours $index]
  if {[get_lib_cells -quiet $name] eq ""} {
    return ""
  }
  return [[ord::get_db] findMaster $name]
}

proc eco_swappable {inst} {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Reports print hierarchical names plain, and the database keeps their brackets escaped.
proc eco_iterm {pin_name} {
  set split [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$split - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $pin_name [expr {$split + 1}] end]
}

proc eco_pin_inst {pin} {
  sta::sta_to_db_inst [get_cells -of_objects $pin]
}

# Paths are read before the first swap, which rebuilds the timing graph's edges under them. A
# cell on a failing path moves one Vt step at a time while the other check at its output keeps
# its margin. The clock pin of the launching register ends the data path.
proc eco_vt_paths {path_delay corner margin other_margin step} {
  set other [expr {$path_delay eq "max" ? "slack_min" : "slack_max"}]
  set own [expr {$path_delay eq "max" ? "slack_max" : "slack_min"}]
  set paths {}
  foreach path_end [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set outputs {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
    lappend paths [$path_end pin] $outputs
  }
  set swaps 0
  foreach {endpoint outputs} $paths {
    set tried {}
    while {[get_property $endpoint $own] < $margin} {
      set best ""
      set best_slack [expr {$other_margin + 20.0}]
      foreach pin $outputs {
        set inst [eco_pin_inst $pin]
        if {[lsearch -exact $tried $pin] >= 0 || ![eco_swappable $inst]
            || [eco_vt_neighbour [$inst getMaster] $step] eq ""} {
          continue
        }
        set slack [get_property $pin $other]
        if {$slack > $best_slack} {
          set best $pin
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        break
      }
      lappend tried $best
      set inst [eco_pin_inst $best]
      set master [$inst getMaster]
      set before [get_property $endpoint $own]
      $inst swapMaster [eco_vt_neighbour $master $step]
      if {[get_property $best $other] < $other_margin || [get_property $endpoint $own] <= $before} {
        $inst swapMaster $master
      } else {
        incr swaps
        set tried [lsearch -all -inline -not -exact $tried $best]
      }
    }
  }
  return $swaps
}

# The next stronger cell of the same function and Vt, at least twice the drive: BUFx2 to BUFx4f,
# BUFx3 to BUFx6f, AO221x1 to AO221x2. Empty where the family has none, or only cells the flow
# leaves out.
proc eco_stronger {master} {
  set pattern {^(.+)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern [$master getName] -> family drive vt]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp $pattern $name -> other other_drive other_vt]} continue
      if {$other ne $family || $other_vt ne $vt || $other_drive < 2 * $drive} continue
      if {[get_lib_cells -quiet $name] eq ""} continue
      set excluded 0
      foreach glob [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}] {
        if {[string match $glob $name]} {
          set excluded 1
        }
      }
      if {$excluded} continue
      if {$best eq "" || $other_drive < $best_drive} {
        set best $candidate
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# Halfway between a net's driver and the centre of its loads, in um; empty for a net without one
# driver and at least one load.
proc eco_split_point {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver $centre
    } else {
      lappend loads $centre
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  return [list [format %.3f [expr {([lindex $driver 0] + $x) / 2.0 / $dbu}]] \
    [format %.3f [expr {([lindex $driver 1] + $y) / 2.0 / $dbu}]]]
}

# The worst transition at a net's loads, in ps, on the parasitics that the session holds.
proc eco_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      error "ECO: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [$net getName] not found"
    }
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
