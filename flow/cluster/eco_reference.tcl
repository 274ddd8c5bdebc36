# ECO REFERENCE
# The ECO's sessions time the routed cluster against 5_route.sdc, which the flow wrote before routing.
# Its port budgets count from the register that was nearest the mean clock arrival when that SDC was
# read, and write_sdc keeps that register as the reference pin. Sign-off reads the constraints again on
# the routed design and takes the register nearest the mean there. In run c16 the flow's reference was
# station_3.station.engine_fill_data[108], sign-off's setup.divider.remainder[4]: the ECO check read
# +112.1 ps of setup at SS, and sign-off -0.9 ps on out_ready into the merger's output registers (3
# endpoints). This step reads the flow constraints again on the routed design's extraction, as sign-off
# does, and writes them as 5_route.sdc for the ECO's sessions and the final views.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(COMMON_FLOW_DIR)/eco_procs.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_reference.spef
eco_read_spef $::env(RESULTS_DIR)/5_4_eco_reference.spef

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN INPUT MARGIN
# The engine's views give each input a single setup value, taken without on-chip variation inside the
# engine, so the top alone sees more margin on a scan input than flat timing does: on scan_in[10] into
# engine n2 the view allowed the data 138.2 ps after the clock at the pin, and flat timing 115.6 ps
# (c19, +7.1 ps alone and -6.8 ps flat at SS). The ECO's sessions time the scan inputs 25 ps inside
# their budget of 625 ps; the sign-off constraints keep the budget.
set scan_input_margin 25
for {set chain 0} {$chain < 16} {incr chain} {
  set_input_delay {*}$outside -max [expr {625 + $scan_input_margin}] [get_ports "scan_in\[$chain\]"]
}
write_sdc $::env(RESULTS_DIR)/5_4_eco_reference.sdc

# The reference pins of the port budgets before and after; a file without any is no constraint set
# that this step understands.
proc reference_pins {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
}
set before [reference_pins $::env(RESULTS_DIR)/5_route.sdc]
set after [reference_pins $::env(RESULTS_DIR)/5_4_eco_reference.sdc]
if {[llength $after] == 0} {
  error "ECO reference: no reference pin in 5_4_eco_reference.sdc"
}
puts "ECO reference: before [join $before {, }]"
puts "ECO reference: after [join $after {, }]"
file copy -force $::env(RESULTS_DIR)/5_4_eco_reference.sdc $::env(RESULTS_DIR)/5_route.sdc
