# SRAM ARRAY
# The 16 SRAMs stand in two rows along the north edge, away from the spine, as four facing pairs a row:
# MY then R0, so that each pair turns its pins (west edge, M4) into the channel between them. Pairs
# stand back to back and flush with the core's west and east edges, so all the spare width goes into
# the four pin channels.
set sram_master fakeregfile_128x64
set rows 2
set pairs_per_row 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2 * $rows * $pairs_per_row} {
  error "found [llength $srams] $sram_master instances, expected [expr {2 * $rows * $pairs_per_row}]"
}

set master [[ord::get_db] findMaster $sram_master]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($core_east - $core_west - 2 * $pairs_per_row * $width) / $pairs_per_row}]
puts "SRAM pin channels: [format %.2f $channel] um"

# PLACEMENT
# place_macro moves each SRAM to the nearest position that puts its pins on the M4 tracks, so the
# target is one track pitch low to keep the top row inside the core.
set track_pitch 0.048
set index 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$core_north - ($row + 1) * $height - $track_pitch}]
  for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
    set x [expr {$core_west + $pair * (2 * $width + $channel)}]
    place_macro -macro_name [lindex $srams $index] -location [list $x $y] -orientation MY
    incr index
    place_macro -macro_name [lindex $srams $index] -location [list [expr {$x + $width + $channel}] $y] \
      -orientation R0
    incr index
  }
}

# PIN CHANNELS
# About 590 nets of four SRAMs run through each channel and leave it at its south end, where the
# routing demand peaks. Soft blockages hold global placement to half density in the channels and at
# their mouths, and leave detailed placement and repair free to use them. create_blockage makes a hard
# blockage whenever it is given a density, which detailed placement treats as full, so odb sets them up.
set mouth_depth 10.0
set mouth_overhang 4.0
set south_edge [expr {$core_north - $rows * $height}]
for {set pair 0} {$pair < $pairs_per_row} {incr pair} {
  set west [expr {$core_west + $pair * (2 * $width + $channel) + $width}]
  set east [expr {$west + $channel}]
  foreach box [list [list $west $south_edge $east $core_north] \
    [list [expr {$west - $mouth_overhang}] [expr {$south_edge - $mouth_depth}] [expr {$east + $mouth_overhang}] $south_edge]] {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
    $blockage setSoft
    $blockage setMaxDensity 50
  }
}
