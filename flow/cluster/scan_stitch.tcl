source $::env(COMMON_FLOW_DIR)/scan.tcl
source $::env(CLUSTER_FLOW_DIR)/synchronizers.tcl

set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_L
set inverter_cell INVx1_ASAP7_75t_L

# SCAN FLIP-FLOPS
# The reset synchronizers kept their plain cells at the swap, so every scan flip-flop joins a chain.
# A data synchronizer's second stage follows its first stage in the chain, so that no chain ends on
# a first stage and a first stage feeds nothing but its own second stage.
set domain_flops [dict create clk {} csr_clk {}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    set root [clock_root $inst]
    if {![dict exists $domain_flops $root]} {
      error "scan flip-flop [$inst getName] is clocked from '$root', not clk or csr_clk"
    }
    dict lappend domain_flops $root $inst
  }
}
set pairs [data_synchronizer_pairs $scan_flops]
set seconds [dict values $pairs]
puts "Scan stitch: [llength [dict get $domain_flops clk]] clk and [llength [dict get $domain_flops csr_clk]]\
  csr_clk flip-flops, [dict size $pairs] synchronizer pairs kept together"

# Orders flip-flops from a start point by nearest neighbour, with each second stage placed right
# after its first stage.
proc order_segment {flops start} {
  upvar pairs pairs seconds seconds
  set pool {}
  foreach flop $flops {
    if {[$flop getName] ni $seconds} {
      lappend pool $flop
    }
  }
  array set taken {}
  set order {}
  set point $start
  for {set index 0} {$index < [llength $pool]} {incr index} {
    set flop [scan_nearest $point $pool taken]
    lappend order $flop
    if {[dict exists $pairs [$flop getName]]} {
      lappend order [[ord::get_db_block] findInst [dict get $pairs [$flop getName]]]
    }
    set point [scan_center $flop]
  }
  return $order
}

# Threads SI through the flip-flops from the source net and returns the net of the segment's end,
# through an inverter where the count is odd, so that the segment passes its input unchanged.
proc thread_segment {order source name} {
  upvar block block inverter_cell inverter_cell
  set net $source
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [scan_new_net "scan_[$flop getName]_qn"]
    }
    set net [$output getNet]
  }
  if {[llength $order] % 2} {
    set inverter [scan_new_cell $inverter_cell "scan_inverter_$name" [scan_center [lindex $order end]]]
    [$inverter findITerm A] connect $net
    set net [scan_new_net "scan_inverted_$name"]
    [$inverter findITerm Y] connect $net
  }
  return $net
}

# CLK CHAINS
# Chain 4c + j runs from scan_in through the north engine of column c, through a segment of the top's
# own clk flip-flops in the spine, and through the south engine to scan_out. The top's flip-flops are
# dealt to the four columns from west to east and within a column to its four chains, in equal counts.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "engine"} {
    lappend engines $inst
  }
}
set links {}
foreach inst $engines {
  for {set j 0} {$j < 4} {incr j} {
    set output [$inst findITerm "scan_out\[$j\]"]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] in $engines && [[$iterm getMTerm] getName] eq "scan_in\[$j\]"} {
        lappend links [list [lindex [scan_center $output] 0] $output $iterm]
      }
    }
  }
}
set links [lsort -integer -index 0 $links]
set columns [expr {[llength $links] / 4}]
if {$columns == 0 || [llength $links] != 4 * $columns} {
  error "found [llength $links] links between north and south engines, expected four a column"
}

set clk_flops {}
foreach flop [dict get $domain_flops clk] {
  lappend clk_flops [list [lindex [scan_center $flop] 0] $flop]
}
set clk_flops [lsort -integer -index 0 $clk_flops]
set segments [llength $links]
set stitched 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set segment 0} {$segment < $segments} {incr segment} {
  lassign [lindex $links $segment] x north_out south_in
  set from [expr {$segment * [llength $clk_flops] / $segments}]
  set to [expr {($segment + 1) * [llength $clk_flops] / $segments - 1}]
  set flops {}
  foreach item [lrange $clk_flops $from $to] {
    lappend flops [lindex $item 1]
  }
  set order [order_segment $flops [scan_center $north_out]]
  incr stitched [llength $order]
  set north_net [$north_out getNet]
  $south_in disconnect
  set tail [thread_segment $order $north_net "segment_$segment"]
  $south_in connect $tail

  set north [[$north_out getInst] getName]
  set south [[$south_in getInst] getName]
  puts "Scan segment $segment: $north/[[$north_out getMTerm] getName] -> [llength $order] flip-flops\
    -> $south/[[$south_in getMTerm] getName]"
  puts $report "segment $segment $north/[[$north_out getMTerm] getName] $south/[[$south_in getMTerm] getName]\
    length [llength $order] inverter [expr {[llength $order] % 2}]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
}

# CSR_CLK CHAIN
# Chain 16 holds the csr_clk flip-flops alone. Its output is tied low in the RTL, so the tie goes.
set in_term [scan_port_term {scan_in[16]}]
set out_term [scan_port_term {scan_out[16]}]
set order [order_segment [dict get $domain_flops csr_clk] [scan_center $in_term]]
incr stitched [llength $order]
set buffer [scan_new_cell $buffer_cell scan_in_buffer_16 [scan_center [lindex $order 0]]]
[$buffer findITerm A] connect [$in_term getNet]
set net [scan_new_net scan_in_buffered_16]
[$buffer findITerm Y] connect $net
set tail [thread_segment $order $net chain_16]
set buffer [scan_new_cell $buffer_cell scan_out_buffer_16 [scan_center [lindex $order end]]]
[$buffer findITerm A] connect $tail
set old [$out_term getNet]
$out_term disconnect
if {$old ne "NULL"} {
  scan_prune $old
}
set net [scan_new_net scan_out_buffered_16]
$out_term connect $net
[$buffer findITerm Y] connect $net
puts "Scan chain 16: [llength $order] csr_clk flip-flops"
puts $report "chain 16 scan_in\[16\] scan_out\[16\] length [llength $order] inverter [expr {[llength $order] % 2}]"
foreach flop $order {
  puts $report "  [$flop getName]"
}
close $report

# Every scan flip-flop must sit in exactly one chain.
if {$stitched != [llength $scan_flops]} {
  error "scan stitch: $stitched of [llength $scan_flops] scan flip-flops are in a chain"
}
