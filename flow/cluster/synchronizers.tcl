# SYNCHRONIZERS
# Found by connectivity in the flat netlist, so that the flow follows the RTL whatever its instance names.

proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Input pins of other cells that a net reaches through buffers and inverters.
proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Names of the two flip-flops of each reset synchronizer: the first stages take their D from a reset
# port, and the second stages take theirs from a first stage.
proc reset_synchronizer_flops {} {
  set block [ord::get_db_block]
  set names {}
  foreach port {rst_n csr_rst_n} {
    set firsts {}
    foreach iterm [sinks_through_buffers [[$block findBTerm $port] getNet]] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
        lappend firsts [$iterm getInst]
      }
    }
    if {![llength $firsts]} {
      error "no reset synchronizer on $port"
    }
    foreach first $firsts {
      lappend names [$first getName]
      foreach iterm [sinks_through_buffers [[$first findITerm QN] getNet]] {
        if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
          lappend names [[$iterm getInst] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# The clock port behind a flip-flop's clock pin, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Flip-flops within a few gates of a net, towards its sources or its loads.
proc flops_near {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "back" && [$iterm isOutputSignal]} {
      if {[is_flop $inst]} {
        lappend found $inst
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend found {*}[flops_near [$input getNet] back [expr {$depth - 1}]]
          }
        }
      }
    } elseif {$direction eq "forward" && [$iterm isInputSignal]} {
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found {*}[flops_near [$output getNet] forward [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Data synchronizers: a flip-flop whose D comes from another clock's flip-flop and whose output goes
# to exactly one flip-flop, its second stage. Returns a dict from first to second stage names.
proc data_synchronizer_pairs {flops} {
  set pairs {}
  foreach flop $flops {
    set own [clock_root $flop]
    set foreign 0
    foreach source [flops_near [[$flop findITerm D] getNet] back 4] {
      if {[clock_root $source] ne $own} {
        set foreign 1
      }
    }
    if {!$foreign} continue
    set loads [flops_near [[$flop findITerm QN] getNet] forward 4]
    if {[llength $loads] == 1 && [clock_root [lindex $loads 0]] eq $own} {
      dict set pairs [$flop getName] [[lindex $loads 0] getName]
    }
  }
  return $pairs
}
