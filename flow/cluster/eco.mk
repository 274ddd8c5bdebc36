# POST-ROUTE ECO
# Repair after detailed routing works on extracted parasitics, so the margins cover only what
# rerouting the changed nets moves. Hold keeps 5 ps: with 2 ps the routed cluster of the release run
# ended at -0.7 ps at FF on one endpoint once its changed nets were routed and extracted again (c13).
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 5
# Nets within 35 ps of the 320 ps slew limit are sized up with the violators (flow/common/eco.tcl).
export ECO_SLEW_NEAR = 285

# The ECO's sessions read the flow constraints again on the routed design's extraction first, so that
# the port budgets count from the register that sign-off takes (flow/cluster/eco_reference.tcl).
do-eco: do-eco-reference
.PHONY: do-eco-reference
do-eco-reference:
	mkdir -p $(LOG_DIR)
	($(TIME_CMD) $(OPENROAD_CMD) -no_splash $(CLUSTER_FLOW_DIR)/eco_reference.tcl) 2>&1 | tee $(LOG_DIR)/5_4_eco_reference.log
