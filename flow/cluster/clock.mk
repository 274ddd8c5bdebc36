# CLOCK TREE
# The trunk is built ahead of the stock builder, which then grows a tree below each register tap and
# one for csr_clk. Timing repair waits for the SDC's port budgets on the built trees.
export CLUSTER_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(CLUSTER_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 80 \
                  -sink_clustering_max_diameter 100 -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                  -clk_nets {clock_register_tap_0_out clock_register_tap_1_out clock_register_tap_2_out \
                  clock_register_tap_3_out clock_register_tap_west_out clock_register_tap_east_out csr_clk}

# HOLD AND SETUP REPAIR
# Hold is repaired to 20 ps, because the engine views come from their own sessions and flat timing
# reads a few ps worse at the boundary.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
