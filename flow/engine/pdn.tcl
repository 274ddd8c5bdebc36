# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails, M5 and M6 straps. The engine's supply pins are its M6 straps, where the top's M7
# reaches down. The M5 straps stand 2.7 um apart: at 5.4 um the SRAM halos cut the strap next to each
# pin channel's edge, and the rows there were fed along their thin rails from up to 4.4 um away, which
# dropped VSS by 0.89% at the channel's west edge (run e06, limit 0.5%).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their whole width. M5 straps at a finer pitch cross them
# and join the M6 straps above, because each SRAM draws 1.5 mW through them.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
