.PHONY: do-cluster-place-report
do-cluster-place-report:
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit \
		$(CLUSTER_FLOW_DIR)/place_report.tcl
