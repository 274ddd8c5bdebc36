.PHONY: do-stage-checks
do-stage-checks:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/stage_checks.tcl

.PHONY: do-place-report
do-place-report:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/report.tcl

.PHONY: do-congestion
do-congestion:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/congestion.tcl

.PHONY: do-check-floorplan
do-check-floorplan:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/check_floorplan.tcl

.PHONY: do-abstract
do-abstract:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/abstract.tcl

.PHONY: do-picture
do-picture:
	$(OPENROAD_CMD) -no_splash $(COMMON_FLOW_DIR)/picture.tcl

