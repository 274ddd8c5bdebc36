# PORT BITS

# Names of a port's bits, least significant first.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {![llength $bits]} {
    error "port $name is missing"
  }
  return $bits
}

# PORT REGISTERS

proc port_is_register {inst} {
  expr {[[$inst getMaster] isSequential] || [string match SDF* [[$inst getMaster] getName]]}
}

proc port_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The registers that a port reaches through repeaters, or failing that through repeaters and one other
# gate (an enable multiplexer), in either direction.
proc port_registers {name} {
  set found [port_registers_within $name 0]
  if {![llength $found]} {
    set found [port_registers_within $name 1]
  }
  return $found
}

proc port_registers_within {name max_gates} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set input [expr {[$term getIoType] eq "INPUT"}]
  set found {}
  set visited {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item net gates
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[port_is_register $inst]} {
        if {[[$inst getMaster] getType] eq "CORE"} {
          lappend found $inst
        }
        continue
      }
      set next_gates [expr {$gates + ![port_is_repeater $inst]}]
      if {$next_gates > $max_gates} continue
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend frontier [list [$other getNet] $next_gates]
        }
      }
    }
  }
  lsort -unique $found
}
