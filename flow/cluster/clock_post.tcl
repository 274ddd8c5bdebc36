# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]

# FAR SINKS
# A register that the tree builder left far from its driver gets a repeater halfway, ahead of the
# balance, which then counts its delay.
source $::env(COMMON_FLOW_DIR)/clock_procs.tcl
source $::env(COMMON_FLOW_DIR)/far_sinks.tcl
repeat_far_clock_sinks [ord::get_db_block] BUFx4_ASAP7_75t_SL 40

# REGIONS
# The spine's registers stand in exclusive regions, which the tree builder's buffers join no group of,
# so legalization put them outside, along the region's edges: the east end's 28 buffers for its 1,104
# registers lined its west edge and its lanes, and their nets, held to M6 and M7, overflowed global
# routing in the one gcell column along that edge (36 to 47 overflows, runs c13u and c13v1). Each
# clock buffer whose loads all lie in one region joins it, leaves first and then the levels above,
# before each legalization of this step. The buffers then stand inside, but the column still
# overflowed (run c13w1), since the signal nets into the region cross it too: see fastroute.tcl.
proc join_clock_regions {block} {
  set joined 0
  for {set pass 0} {$pass < 16} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      set region ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL" || ($region ne "" && [$group getName] ne $region)} {
          set region ""
          break
        }
        set region [$group getName]
      }
      if {$region ne ""} {
        [$block findGroup $region] addInst $inst
        incr changed
      }
    }
    incr joined $changed
    if {$changed == 0} break
  }
  puts "Clock buffers joined to their registers' regions: $joined"
}
join_clock_regions [ord::get_db_block]
detailed_placement

# LEAF BALANCE
# The trees below the register taps spread up to 70 ps at SS once routed (run c11: the input port's
# registers from 523.6 to 593.2 ps), so their early leaves get delay stages as the engine's do, with
# the engine's script. The trunk balance then moves each tap's registers as a whole.
source $::env(PROJECT_DIR)/flow/engine/leaf_balance.tcl

# TRUNK BALANCE
source $::env(CLUSTER_FLOW_DIR)/balance.tcl
# TIMING REPAIR
join_clock_regions [ord::get_db_block]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree, its branches and the repair buffers join the supply nets.
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
