# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Every SRAM clock pin has a clock gate of its own. Their clock inputs leave the net here, so that the
# tree balances the flip-flops alone, and sram_clock.tcl hangs them on an earlier branch afterwards.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName]/$pin is driven by [$gate getName], not by a clock gate"
    }
    [$gate findITerm CLK] disconnect
    incr detached
  }
}
if {$detached != 32} {
  error "detached $detached SRAM clock gates, expected 32"
}
puts "SRAM clock gates detached from the tree: $detached"
