# FLOORPLAN
set target_utilization 54.0               ;# percent, standard cells with taps plus macros over the core
set target_macro_master fakeregfile_128x64
set target_macro_count 16
set target_macro_rows 2                   ;# along the north edge
set target_macro_pair {MY R0}             ;# west to east, pins facing into the channel
set target_macro_keepout 1.0              ;# um, no standard cell nearer to a macro
set target_pin_side south

# PORTS
set target_port_register_distance 10.0    ;# um from pin to register
set target_unregistered_ports {clk scan_en}

# SCAN
set target_scan_chains 4
set target_scan_in scan_in
set target_scan_out scan_out
set target_scan_enable scan_en
set target_scan_cell SDFH*

# ROUTING
set target_top_layer M6
set target_supply_pin_layer M6
