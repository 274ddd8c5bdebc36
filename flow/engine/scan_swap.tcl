source $::env(COMMON_FLOW_DIR)/scan.tcl

# The engine has no synchronizer, so every flip-flop joins the chains.
scan_swap_flops DFFHQN* SDFHx1_ASAP7_75t_L scan_en
