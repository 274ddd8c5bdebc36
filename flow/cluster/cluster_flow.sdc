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
