# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
source $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]

# LEAF BALANCE
# Ahead of the SRAM branch, whose lead counts from the flip-flops' mean.
source $::env(ENGINE_FLOW_DIR)/leaf_balance.tcl

# SRAM BRANCH
source $::env(ENGINE_FLOW_DIR)/sram_clock.tcl
# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree, its branches and the repair buffers join the supply nets.
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
