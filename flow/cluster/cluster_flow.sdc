source constraints/cluster_func.sdc

# MODE
# The flow times the functional clock with the scan enable free, so that placement and repair
# also see the shift paths (hold above all). The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
