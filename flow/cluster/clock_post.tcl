# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
source $::env(CLUSTER_FLOW_SDC)
set_propagated_clock [all_clocks]

# TRUNK BALANCE
source $::env(CLUSTER_FLOW_DIR)/balance.tcl
# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree, its branches and the repair buffers join the supply nets.
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
