set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_master [[ord::get_db] findMaster engine]
set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
source $::env(CLUSTER_FLOW_DIR)/outline.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails and M5 and M6 straps as in the engine, over the spine, the channels and the margins. The
# engines block M1 to M6, so these straps stop at their edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps run over the whole die and drop onto the engines' M6 supply pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# MESH
# M8 and M9 cover the whole die. The SRAM bands of the engines (about 2.8 W/mm2) lie along the north
# and south die edges, so M8 takes its widest straps (2 um, the layer's limit) at a third of the pitch
# there. M9 keeps one width over its length, so its straps are sized for the bands throughout.
set band_depth 72.0                       ;# two SRAM rows of 33.6 um and their gap
set band_pitch 6.0
set mesh_pitch 18.0
set south_band_start [expr {$south_y - $core_inset}]
set band_count [expr {int(ceil($band_depth / $band_pitch))}]
set middle_start [expr {$south_band_start + $band_count * $band_pitch}]
set north_band_start [expr {$north_y + $engine_height - $band_count * $band_pitch - $core_inset}]
set middle_count [expr {int(floor(($north_band_start - $middle_start) / $mesh_pitch))}]
set middle_offset [expr {$middle_start + ($north_band_start - $middle_start - $middle_count * $mesh_pitch) / 2}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $band_pitch \
  -offset $south_band_start -number_of_straps $band_count
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 7.8 -pitch $mesh_pitch \
  -offset $middle_offset -number_of_straps $middle_count
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch $band_pitch \
  -offset $north_band_start -number_of_straps $band_count
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.0

# VIAS
# The default cut arrays of V6 stand too close for the deck, and those of V8 break the GDS writer,
# so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ENGINES
# Each engine's supply pins are its M6 straps. The top reaches them from its M7 straps.
define_pdn_grid -name engines -macro -cells engine -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE \
  -grid_over_pg_pins
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
