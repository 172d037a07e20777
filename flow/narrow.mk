# narrowed revision of the top, on the base's synthesized netlist and engine views
CLUSTER_NARROW_WORK := $(abspath $(BUILD_DIR))/cluster_narrow
CLUSTER_NARROW_RESULTS := $(CLUSTER_NARROW_WORK)/results
CLUSTER_BASE_WORK ?= $(CLUSTER_WORK)
CLUSTER_BASE_RESULTS := $(CLUSTER_BASE_WORK)/results

.PHONY: cluster-narrow-netlist cluster-narrow-floorplan cluster-narrow-gpl cluster-narrow-place cluster-narrow-check cluster-narrow-timing
.PHONY: cluster-narrow-picture cluster-narrow-power-sources cluster-narrow-cts cluster-narrow-retune cluster-narrow-grt cluster-narrow-route
.PHONY: cluster-narrow-eco cluster-narrow-final cluster-narrow-signoff cluster-narrow-early cluster-narrow-targets clean-cluster-narrow

# the base's synthesized netlist and scan chains as they are, with the flow's
# constraints as cluster-replace takes them
cluster-narrow-netlist:
	mkdir -p $(CLUSTER_NARROW_RESULTS)
	cp -p $(CLUSTER_BASE_RESULTS)/1_2_yosys.v $(CLUSTER_NARROW_RESULTS)/1_2_yosys.v
	cp -p $(CLUSTER_BASE_RESULTS)/scan_chains_final.txt $(CLUSTER_NARROW_RESULTS)/scan_chains_base.txt
	cp $(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc $(CLUSTER_NARROW_RESULTS)/1_2_yosys.sdc

# Steps are called by their do- targets: the flow's stage targets would
# synthesize the copied netlist again, since no canonicalized RTL stands beside it.
cluster-narrow-floorplan: $(ENGINE_VIEWS) cluster-narrow-netlist
	$(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-1_synth do-floorplan)

$(CLUSTER_NARROW_RESULTS)/2_floorplan.odb:
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-floorplan BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

$(CLUSTER_NARROW_RESULTS)/3_3_place_gp.odb: $(CLUSTER_NARROW_RESULTS)/2_floorplan.odb
	$(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(CLUSTER_NARROW_RESULTS)/3_place.odb: $(CLUSTER_NARROW_RESULTS)/3_3_place_gp.odb
	$(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cluster-narrow-gpl: $(CLUSTER_NARROW_RESULTS)/3_3_place_gp.odb
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_gpl,CHECK_ODB=3_3_place_gp.odb)

cluster-narrow-place: $(CLUSTER_NARROW_RESULTS)/3_place.odb

cluster-narrow-check:
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_place,CHECK_ODB=3_place.odb)

cluster-narrow-timing:
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/report_placed.tcl,placed_timing)

# PICTURE_STAGE=3_3_place_gp pictures the global placement
PICTURE_STAGE ?= 3_place
cluster-narrow-picture:
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/picture.tcl,picture,ODB=$(CLUSTER_NARROW_RESULTS)/$(PICTURE_STAGE).odb SHAPES=$(CLUSTER_NARROW_WORK)/objects/placed.shapes) && \
	$(KLAYOUT) -zz -rd shapes=$(CLUSTER_NARROW_WORK)/objects/placed.shapes -rd out=$(CLUSTER_NARROW_WORK)/cluster_narrow_placed.png \
	  -rd width=1400 -rd height=1393 -r $(PROJECT_ROOT)/flow/picture.py

# bump feed points of the narrowed mesh for sign-off, a committed generated file
# The grid is built at the floorplan, so 2_floorplan.odb gives the same points.
CLUSTER_NARROW_POWER_ODB ?= $(CLUSTER_NARROW_RESULTS)/6_final.odb
cluster-narrow-power-sources:
	POWER_ODB=$(CLUSTER_NARROW_POWER_ODB) POWER_OUT=$(PROJECT_ROOT)/signoff/spgemm_cluster_narrow.power.toml \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/power_sources.tcl

# clock tree with its repair, global and detailed routing, fill and GDS
# The tree step alone (do-4_1_cts): the flow's do-cts also copies 4_1_cts.odb
# to 4_cts.odb, which then stood newer than the tree and so skipped the
# retune below on a fresh tree.
$(CLUSTER_NARROW_RESULTS)/4_1_cts.odb: $(CLUSTER_NARROW_RESULTS)/3_place.odb
	$(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-4_1_cts)

cluster-narrow-cts: $(CLUSTER_NARROW_RESULTS)/4_1_cts.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-retune BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

cluster-narrow-retune:
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/cluster/engine_retune.tcl,4_2_retune)

cluster-narrow-grt: $(CLUSTER_NARROW_RESULTS)/4_1_cts.odb
	if [ ! $(CLUSTER_NARROW_RESULTS)/4_cts.odb -nt $(CLUSTER_NARROW_RESULTS)/4_1_cts.odb ]; then \
	  $(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-retune BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS); fi
	if [ ! $(CLUSTER_NARROW_RESULTS)/5_1_grt.odb -nt $(CLUSTER_NARROW_RESULTS)/4_cts.odb ]; then \
	  $(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/cluster/grt.tcl,5_1_grt); fi

cluster-narrow-route:
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-grt BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)
	if [ ! $(CLUSTER_NARROW_RESULTS)/5_2_route_drt.odb -nt $(CLUSTER_NARROW_RESULTS)/5_1_grt.odb ]; then \
	  $(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-5_2_route) && mv $(CLUSTER_NARROW_RESULTS)/5_2_route.odb $(CLUSTER_NARROW_RESULTS)/5_2_route_drt.odb \
	  && $(STAMPS) record cluster_narrow $(CLUSTER_NARROW_WORK); fi
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-eco BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

# the base's repairs on the extracted parasitics, then its threshold-voltage swaps
cluster-narrow-eco:
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/extract.tcl,5_2_extract,ECO_SOURCE=5_2_route_drt)
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/eco_repair.tcl,5_2_eco_repair,ECO_SOURCE=5_2_route_drt ECO_SDC=$(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc ECO_HOLD_MARGIN=10)
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/extract.tcl,5_2_extract_eco,ECO_SOURCE=5_2_route_eco)
	$(call run,$(CLUSTER_NARROW_WORK),cluster_narrow,$(PROJECT_ROOT)/flow/vt_swap.tcl,5_2_eco,ECO_SOURCE=5_2_route_eco ECO_SDC=$(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10)

cluster-narrow-final:
	$(call orfs,$(CLUSTER_NARROW_WORK),cluster_narrow,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

$(CLUSTER_NARROW_RESULTS)/6_final.odb $(CLUSTER_NARROW_RESULTS)/6_final.gds &: $(ENGINE_VIEWS)
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-route BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-narrow-final BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

.PHONY: cluster-narrow-final-odb cluster-narrow-scan cluster-narrow-flat-timing
cluster-narrow-final-odb: $(CLUSTER_NARROW_RESULTS)/6_final.odb

# the scan flush and flat timing of the revision, by the base's targets on its folder
cluster-narrow-scan cluster-narrow-flat-timing: $(CLUSTER_NARROW_RESULTS)/6_final.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk $(patsubst cluster-narrow-%,cluster-%,$@) STAMPS_SYNCED=1 BUILD_DIR=$(BUILD_DIR) \
	  CLUSTER_WORK=$(CLUSTER_NARROW_WORK) FLAT_NAME=spgemm_cluster_narrow ENGINE_RESULTS=$(ENGINE_RESULTS)

cluster-narrow-signoff: $(CLUSTER_NARROW_RESULTS)/6_final.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster_narrow.toml -j $(NUM_CORES) --out $(abspath $(BUILD_DIR))/signoff/spgemm_cluster_narrow

cluster-narrow-early:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster_narrow.toml --early $(CLUSTER_NARROW_RESULTS)/3_place.odb

# the revision's targets against the base's latest database
cluster-narrow-targets:
	CLUSTER_REVISION=narrow ENGINE_WORK=$(ENGINE_WORK) CLUSTER_WORK=$(CLUSTER_NARROW_WORK) CLUSTER_BASE_WORK=$(CLUSTER_BASE_WORK) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_targets.tcl

clean-cluster-narrow:
	rm -rf $(addprefix $(CLUSTER_NARROW_WORK)/,results logs reports objects cluster_narrow_placed.png)
