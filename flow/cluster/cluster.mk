# CLUSTER
# ORFS runs from the project root, so that the SDC finds the engine budget. The engine views come
# from engine-abstract, which is skipped when ENGINE_VIEWS points elsewhere.
ENGINE_ABSTRACT_DIR = $(CURDIR)/$(BUILD_DIR)/engine/abstract
ENGINE_VIEWS ?= $(ENGINE_ABSTRACT_DIR)
CLUSTER_ENGINE = $(if $(filter $(ENGINE_ABSTRACT_DIR),$(ENGINE_VIEWS)),engine-abstract)
CLUSTER_DIR = $(BUILD_DIR)/cluster
CLUSTER_RESULTS = $(CLUSTER_DIR)/results
CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f flow/common/orfs.mk -f flow/cluster/orfs.mk \
	DESIGN_CONFIG=$(CURDIR)/flow/cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(CLUSTER_DIR) \
	RESULTS_DIR=$(CURDIR)/$(CLUSTER_RESULTS) \
	LOG_DIR=$(CURDIR)/$(CLUSTER_DIR)/logs \
	REPORTS_DIR=$(CURDIR)/$(CLUSTER_DIR)/reports \
	OBJECTS_DIR=$(CURDIR)/$(CLUSTER_DIR)/objects \
	ENGINE_VIEWS=$(ENGINE_VIEWS) \
	CLUSTER_PICTURE_DIR=$(CURDIR)/$(CLUSTER_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# Views inside the checkout are named by relative path, so that stage stamps hold in any checkout.
CLUSTER_VIEWS_DIR = $(patsubst $(CURDIR)/%,%,$(ENGINE_VIEWS))
CLUSTER_VIEWS = $(CLUSTER_VIEWS_DIR)/engine.lef $(CLUSTER_VIEWS_DIR)/engine_slow.lib $(CLUSTER_VIEWS_DIR)/engine_fast.lib \
	$(CLUSTER_VIEWS_DIR)/engine_clock.tcl
CLUSTER_RTL = $(sort $(wildcard rtl/cluster/*.sv)) $(sort $(wildcard rtl/common/*.sv))
CLUSTER_SETTINGS = flow/cluster/config.mk flow/cluster/outline.tcl flow/cluster/fastroute.tcl flow/cluster/cluster_flow.sdc \
	constraints/cluster_func.sdc constraints/engine_budget.tcl $(CLUSTER_VIEWS)
CLUSTER_FLOORPLAN_SCRIPTS = flow/cluster/pins.tcl flow/cluster/engines.tcl flow/cluster/pdn.tcl
CLUSTER_PLACE_SCRIPTS = flow/cluster/regions.tcl flow/cluster/scan_stitch.tcl flow/cluster/synchronizers.tcl flow/common/scan.tcl

.PHONY: cluster-views cluster-synth cluster-floorplan cluster-place cluster-place-report

cluster-views: $(CLUSTER_ENGINE)
	@for view in $(CLUSTER_VIEWS); do \
	  test -s $$view || { echo "cluster: $$view is missing, run make engine-abstract" >&2; exit 1; }; \
	done

cluster-synth: cluster-views
	$(STAGE) cluster-synth $(CLUSTER_DIR)/synth.stamp $(CLUSTER_RESULTS)/1_synth.odb \
		$(CLUSTER_RTL) $(CLUSTER_SETTINGS) flow/cluster/scan_swap.tcl flow/cluster/synchronizers.tcl -- \
		$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth

cluster-floorplan: cluster-synth
	$(STAGE) cluster-floorplan $(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_RESULTS)/2_floorplan.odb \
		$(CLUSTER_DIR)/synth.stamp $(CLUSTER_SETTINGS) $(CLUSTER_FLOORPLAN_SCRIPTS) -- \
		$(CLUSTER_ORFS) do-floorplan

cluster-place: cluster-floorplan
	$(STAGE) cluster-place $(CLUSTER_DIR)/place.stamp $(CLUSTER_RESULTS)/3_place.odb \
		$(CLUSTER_DIR)/floorplan.stamp $(CLUSTER_SETTINGS) $(CLUSTER_PLACE_SCRIPTS) -- \
		$(CLUSTER_ORFS) do-place
	$(MAKE) --no-print-directory cluster-place-report

# Timing at the slow corner after global placement and after legalization, the routing demand across
# the spine, and pictures of the placed cluster.
cluster-place-report:
	$(CLUSTER_ORFS) do-cluster-place-report > $(CLUSTER_DIR)/place_report.log 2>&1 \
		|| { tail -40 $(CLUSTER_DIR)/place_report.log; exit 1; }
	sed -n '/^CLUSTER PLACEMENT REPORT/,$$p' $(CLUSTER_DIR)/place_report.log > $(CLUSTER_DIR)/place_report.txt
	grep -q '^END OF REPORT' $(CLUSTER_DIR)/place_report.txt

CLUSTER_CLOCK_SCRIPTS = flow/cluster/clock.mk flow/cluster/clock_pre.tcl flow/cluster/clock_post.tcl \
	flow/cluster/trunk.tcl flow/cluster/balance.tcl flow/common/clock_procs.tcl flow/common/far_sinks.tcl \
	flow/engine/leaf_balance.tcl flow/cluster/synchronizers.tcl
CLUSTER_ROUTE_SCRIPTS = flow/cluster/route.mk flow/cluster/mesh_rc.tcl flow/common/grt_repair.tcl \
	flow/cluster/grt_balance.tcl flow/cluster/balance.tcl flow/common/clock_procs.tcl

.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-final

cluster-cts: cluster-place
	$(STAGE) cluster-cts $(CLUSTER_DIR)/cts.stamp $(CLUSTER_RESULTS)/4_cts.odb \
		$(CLUSTER_DIR)/place.stamp $(CLUSTER_SETTINGS) $(CLUSTER_CLOCK_SCRIPTS) -- \
		$(CLUSTER_ORFS) do-cts
	$(CLUSTER_ORFS) do-stage-checks CHECK_STAGE=cts CHECK_ODB=$(CURDIR)/$(CLUSTER_RESULTS)/4_cts.odb

cluster-grt: cluster-cts
	$(STAGE) cluster-grt $(CLUSTER_DIR)/grt.stamp $(CLUSTER_RESULTS)/5_1_grt.odb \
		$(CLUSTER_DIR)/cts.stamp $(CLUSTER_SETTINGS) $(CLUSTER_ROUTE_SCRIPTS) -- \
		$(CLUSTER_ORFS) do-5_1_grt

cluster-route: cluster-grt
	$(STAGE) cluster-route $(CLUSTER_DIR)/route.stamp $(CLUSTER_RESULTS)/5_route.odb \
		$(CLUSTER_DIR)/grt.stamp $(CLUSTER_SETTINGS) $(CLUSTER_ROUTE_SCRIPTS) -- \
		$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# As in the engine, the ECO's settings are read by its own call only.
CLUSTER_ECO_SCRIPTS = flow/cluster/eco.mk flow/cluster/eco_reference.tcl flow/common/eco_swap.tcl flow/common/eco.tcl flow/common/eco_route.tcl \
	flow/common/eco_check.tcl flow/common/eco_procs.tcl flow/common/orfs.mk

cluster-eco: cluster-route
	$(STAGE) cluster-eco $(CLUSTER_DIR)/eco.stamp $(CLUSTER_RESULTS)/5_4_eco.odb \
		$(CLUSTER_DIR)/route.stamp $(CLUSTER_SETTINGS) $(CLUSTER_ECO_SCRIPTS) -- \
		$(CLUSTER_ORFS) -f flow/cluster/eco.mk do-eco

cluster-final: cluster-eco
	$(STAGE) cluster-final $(CLUSTER_DIR)/final.stamp $(CLUSTER_RESULTS)/6_final.gds \
		$(CLUSTER_DIR)/eco.stamp $(CLUSTER_SETTINGS) -- \
		$(CLUSTER_ORFS) do-eco-finish do-gds

# The package's bump map as signoff's IR sources, from the M9 straps of the floorplan.
.PHONY: cluster-bumps
cluster-bumps: cluster-floorplan
	BUMP_ODB=$(CLUSTER_RESULTS)/2_floorplan.odb BUMP_FILE=signoff/cluster_power.toml \
		openroad -no_init -no_splash -exit flow/cluster/bumps.tcl
