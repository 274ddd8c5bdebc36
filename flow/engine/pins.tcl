source $::env(COMMON_FLOW_DIR)/ports.tcl

# PORT GROUPS
# Every port lies on the south edge, which faces the spine in R0 and still does when the top mirrors
# the engine in MX. The fill broadcast arrives from the west end of the spine and results leave for the
# merger at its east end, so the fill group is west of the clock and the result group east of it.
# Each group is a start (um), a pitch (um) and its ports in order.
set port_groups {
  {22.0 0.144 {fill_valid fill_first fill_tile fill_step fill_bound fill_width fill_reciprocal fill_data fill_free}}
  {78.5 1.5   {rst_n clk scan_en}}
  {86.0 0.288 {result_grant result_pause result_request result_valid result_data}}
  {110.0 0.96 {scan_in scan_out}}
}

# PLACEMENT
# Pins are snapped to M5 tracks.
set pin_layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]

set placed 0
foreach group $port_groups {
  lassign $group x pitch names
  foreach name $names {
    foreach bit [port_bits $name] {
      set on_track [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
      place_pin -pin_name $bit -layer $pin_layer -location [list $on_track 0] -pin_size {0.024 0.4} \
        -force_to_die_boundary
      set x [expr {$x + $pitch}]
      incr placed
    }
  }
}

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "placed $placed of $ports ports"
}
