source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "CHECK FAIL: $message"
}

proc overlap {a b} {
  expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "$script stopped: $result"
  }
  return [string trim $text]
}

# CONSTRAINTS
# Every pattern of every object query in the SDC must match something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [unchecked_COMMAND {*}$args]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && "-of_objects" ni $args && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [unchecked_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          fail "COMMAND $pattern matches nothing"
        }
      }
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "read_sdc $::env(SDC_FILE): $message"
}

# The chains are stitched after global placement, so at the floorplan the SI pins are the only
# endpoints allowed to have no driver.
estimate_parasitics -placement
set unstitched {}
if {$stage eq "floorplan"} {
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      dict set unstitched [string map {\\ {}} "[$inst getName]/SI"] 1
    }
  }
}
set setup_report {}
foreach line [split [captured {check_setup -verbose}] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && [dict exists $unstitched [string map {\\ {}} $pin]]} continue
  if {[regexp {There are \d+ unconstrained endpoints} $line]} continue
  lappend setup_report $line
}
set setup_report [string trim [join $setup_report "\n"]]
if {$setup_report ne ""} {
  fail "check_setup:\n$setup_report"
}
set unconstrained [captured {report_checks -unconstrained -path_delay max -group_path_count 5 -format end}]
if {[regexp {(?i)unconstrained} $unconstrained]} {
  fail "unconstrained paths:\n$unconstrained"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not inside the core"
  }
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $box]} {
      fail "row [$row getName] runs under macro [$inst getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [overlap [$first getBBox] [$second getBBox]]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# PLACEMENT
if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not connected"
}
# Before global placement the tie cells stand where the floorplan left them, off the rails, so the
# grid itself is traced once the cells are placed.
foreach net [$block getNets] {
  if {$stage ne "place" || [$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName]_$stage.rpt} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

if {$failures} {
  puts "Stage checks at $stage: $failures failed"
  exit 1
}
puts "Stage checks at $stage: all passed"
