source constraints/cluster_func.sdc

# MODE
# The flow times the functional clock with the scan enable free, so that placement and repair
# also see the shift paths (hold above all). The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# The enable is free here, with a zero input delay: it is held static through shift and capture, and
# the scan ports' budget of 625 ps left its 5,000-load tree a flow-only setup miss of 464 ps (run c07)
# that repair then worked on. The resets keep their bound from the functional constraints, and a zero
# input delay gives their paths a start.
set_input_delay {*}$outside 0 [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$csr_outside 0 [get_ports csr_rst_n]

# FLAT REFERENCE
# The port budgets count from the mean clock arrival. Here that mean is taken over the top's own
# registers, but flat timing takes it over the registers of both levels, and at FF the engines' come
# earlier than the top's: flat timing of the release run put the reference 71 ps ahead of the capture
# register on out_ready to east.tile_done and missed hold by 9.8 ps, where the cluster alone passed
# (c13 with e13). Hold repair here therefore sees the earliest arrival at each clk input port 40 ps
# before its budget; the sign-off constraints keep the budget itself.
set flat_reference_margin 40
set_input_delay {*}$outside -min -$flat_reference_margin \
  [get_ports {in_valid in_first in_data[*] out_ready}]
for {set chain 0} {$chain < 16} {incr chain} {
  set_input_delay {*}$outside -min -$flat_reference_margin [get_ports "scan_in\[$chain\]"]
}
