source $::env(CLUSTER_FLOW_DIR)/synchronizers.tcl

# FLIP-FLOP SWAP
# Every plain flip-flop but the two stages of each reset synchronizer becomes the scan flip-flop.
# The synchronizers keep their plain cells and stay out of the chains.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set enable_net [[$block findBTerm scan_en] getNet]
if {$scan_master eq "NULL" || $enable_net eq "NULL"} {
  error "scan swap needs SDFHx1_ASAP7_75t_L and a connected scan_en port"
}

set kept [reset_synchronizer_flops]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQN* $master_name]} {
    if {[$inst getName] in $kept} continue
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
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "Scan swap: $swapped flip-flops to SDFHx1, [llength $kept] reset synchronizer flip-flops kept"
