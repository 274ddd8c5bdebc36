source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)

# CLOCK
# Once the tree is built the views carry it, with extracted parasitics where the engine is routed.
# On the placed engine, which CI uses, the ideal clock carries the engine's insertion target instead,
# so that the top finds it in every arc of the view.
source constraints/engine_budget.tcl
set tree_built [expr {![string match *3_place.odb $::env(ABSTRACT_ODB)]}]
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_DIR)/engine_abstract.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {!$tree_built} {
  set_clock_latency $engine_insertion_target [get_clocks clk]
}

# VIEWS
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  error "write one corner a session, not $::env(CORNERS)"
}

# CLOCK LATENCY
# The top clocks its registers the engine's mean flip-flop latency after the engine pins, so the slow
# session writes that mean beside the views for the top's trunk balance.
if {$corner eq "slow"} {
  source $::env(COMMON_FLOW_DIR)/clock_procs.tcl
  set clock_file [open $::env(ABSTRACT_DIR)/engine_clock.tcl w]
  puts $clock_file [format "set engine_clock_mean %.1f" [register_mean_arrival clk]]
  close $clock_file
}
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/engine_$corner.lib

# INPUT SLEW
# The view's setup and hold arcs are scalars, taken with ideal transitions at the ports, so the top
# sees none of the delay that a slow transition adds inside the engine. In the release run the top
# reached engine n0's scan_in[1] over 240 um of wire without a repeater, 863 ps of transition at the
# first cell inside: the cluster alone passed with +133 ps, and flat timing failed by 79.4 ps (c13 with
# e13). Every data input of the view is given a transition limit, which the top's repair and its
# sign-off then hold. At the limit, 200 ps, the first cell inside stays within the kit's 320 ps after
# the engine's own wire, and its delay grows by some 30 ps over the view's arcs, which flat timing
# measures. In c13 the engine inputs lay at SS as follows: 2,117 under 100 ps, 516 from 100 to 150, 221
# from 150 to 200, 35 from 200 to 250 and 7 above, all of them scan inputs (up to 873.5 ps). A limit of
# 100 ps made the top's repair at global route insert 3,783 buffers on 1,867 nets (trial c14g).
set engine_input_max_transition 200       ;# ps, the view's time unit
set lib_file $::env(ABSTRACT_DIR)/engine_$corner.lib
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
set limited 0
set pin ""
set output {}
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pin ne "clk"} {
      lappend output "${indent}max_transition : $engine_input_max_transition;"
      incr limited
    }
  }
  set pin ""
}
if {$limited == 0} {
  error "no input pin found in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $output \n]
close $stream
puts "view $corner: transition limit of $engine_input_max_transition ps on $limited input pins"
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/engine.lef
