FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build
RTL_DIR ?= $(PROJECT_ROOT)/rtl
# Placement and routing give the same layout again only on the same number
# of threads, and the recorded sign-off figures come from eight.
NUM_CORES ?= 8

OPENROAD ?= $(shell command -v openroad)
YOSYS ?= $(shell command -v yosys)
STA ?= $(shell command -v sta)
KLAYOUT ?= $(shell command -v klayout)
SIGNOFF ?= signoff

ENGINE_WORK := $(abspath $(BUILD_DIR))/engine
CLUSTER_WORK := $(abspath $(BUILD_DIR))/cluster
ENGINE_RESULTS := $(ENGINE_WORK)/results
CLUSTER_RESULTS := $(CLUSTER_WORK)/results

# the platform overwrites DONT_USE_CELLS in its own config, so it is given here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# orfs WORK LEVEL TARGET...
# The flow's Makefile gives some side files of a step (2_1_floorplan.sdc) no
# rule of their own, so it runs serially even under a parallel make. The
# stages that ended are stamped also when a later one fails.
orfs = (mkdir -p $(1) && cd $(1) && $(MAKE) -j 1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
	PROJECT_ROOT=$(PROJECT_ROOT) RTL_DIR=$(abspath $(RTL_DIR)) ENGINE_RESULTS=$(ENGINE_RESULTS) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(STA) YOSYS_EXE=$(YOSYS) KLAYOUT_CMD=$(KLAYOUT) $(3); \
	status=$$?; $(STAMPS) record $(2) $(1) && exit $$status)

# run WORK LEVEL SCRIPT LOG [VARIABLES]: an own script in the level's flow environment
run = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5))

# stamps of each level's stages (flow/stamps.py), recorded after every step
STAMPS = ENGINE_RESULTS=$(ENGINE_RESULTS) CLUSTER_BASE_WORK=$(CLUSTER_BASE_WORK) python3 $(PROJECT_ROOT)/flow/stamps.py

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-replace engine-abstract engine-check engine-timing engine-picture engine-early
.PHONY: engine-cts engine-grt engine-route engine-eco engine-views engine-final engine-clock engine-signoff engine-scan engine-compare engine
.PHONY: cluster-synth cluster-netlist cluster-floorplan cluster-gpl cluster-place cluster-replace cluster-check cluster-timing cluster-picture cluster-early cluster-congestion
.PHONY: cluster-power-sources cluster-cts cluster-retune cluster-grt cluster-route cluster-eco cluster-final cluster-signoff
.PHONY: flow-ci flow-place clean-engine clean-cluster

# engine
engine-synth:
	$(call orfs,$(ENGINE_WORK),engine,synth)

engine-floorplan:
	$(call orfs,$(ENGINE_WORK),engine,floorplan)

engine-gpl:
	$(call orfs,$(ENGINE_WORK),engine,3_3_place_gp)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_gpl,CHECK_ODB=3_3_place_gp.odb)

engine-place:
	$(call orfs,$(ENGINE_WORK),engine,place)

# placement again on the existing netlist, after a change of constraints or floorplan scripts
engine-replace:
	cp $(PROJECT_ROOT)/constraints/spgemm_engine.flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(ENGINE_WORK),engine,do-1_synth do-floorplan $(if $(FLOORPLAN_ONLY),,do-place))

engine-check:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_place,CHECK_ODB=3_place.odb)

engine-timing:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/report_placed.tcl,placed_timing)

# clock tree with its repair, global and detailed routing, fill and GDS
engine-cts:
	$(call orfs,$(ENGINE_WORK),engine,cts)

# global routing by the project's own step (flow/grt.tcl), redone after a new tree
engine-grt:
	$(call orfs,$(ENGINE_WORK),engine,$(ENGINE_RESULTS)/4_cts.odb)
	if [ ! $(ENGINE_RESULTS)/5_1_grt.odb -nt $(ENGINE_RESULTS)/4_cts.odb ]; then \
	  $(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/grt.tcl,5_1_grt); fi

# Detailed routing is kept as 5_2_route_drt.odb and runs again only after a new
# global route. The ECO routes again what the router left in violation
# (5_2_route_clean.odb), repairs what extraction shows and writes 5_2_route.odb
# last; the routed database is moved, not copied, so that the ECO stage's
# stamp waits for that last step (a copy had the extraction stamp the stage,
# and the next run redid the ECO and everything after it).
engine-route:
	$(MAKE) -f $(FLOW_DIR)/flow.mk engine-grt BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
	if [ ! $(ENGINE_RESULTS)/5_2_route_drt.odb -nt $(ENGINE_RESULTS)/5_1_grt.odb ]; then \
	  $(call orfs,$(ENGINE_WORK),engine,do-5_2_route) && mv $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_RESULTS)/5_2_route_drt.odb \
	  && $(STAMPS) record engine $(ENGINE_WORK); fi
	$(MAKE) -f $(FLOW_DIR)/flow.mk engine-eco BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)

engine-eco:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/drc_eco.tcl,5_2_drc_eco,ECO_SOURCE=5_2_route_drt DRC_REPORT=$(ENGINE_WORK)/reports/5_route_drc.rpt)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/extract.tcl,5_2_extract,ECO_SOURCE=5_2_route_clean)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/vt_swap.tcl,5_2_eco,ECO_SOURCE=5_2_route_clean ECO_SDC=$(PROJECT_ROOT)/constraints/spgemm_engine.flow.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_CLOCK_SLEW=62)

engine-final:
	$(call orfs,$(ENGINE_WORK),engine,finish)

# clock arrival at flops, gated flops and SRAMs, for the top's balance
engine-clock:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/report_clock.tcl,clock_report,CLOCK_ODB=$(or $(CLOCK_STAGE),6_final).odb CLOCK_SDC=$(or $(CLOCK_STAGE),6_final).sdc)

# views of the routed engine for the top, one corner a session
# With ENGINE_RESULTS pointed at a copy of the views elsewhere, they are taken as they are.
ENGINE_VIEWS := $(ENGINE_RESULTS)/spgemm_engine.lef $(ENGINE_RESULTS)/spgemm_engine_slow.lib $(ENGINE_RESULTS)/spgemm_engine_typical.lib $(ENGINE_RESULTS)/spgemm_engine_fast.lib

ifeq ($(ENGINE_RESULTS),$(ENGINE_WORK)/results)
$(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.gds &:
	$(MAKE) -f $(FLOW_DIR)/flow.mk engine-route BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES)
	$(call orfs,$(ENGINE_WORK),engine,finish)

$(ENGINE_VIEWS) &: $(ENGINE_RESULTS)/6_final.odb
	$(MAKE) -f $(FLOW_DIR)/flow.mk engine-views BUILD_DIR=$(BUILD_DIR)
endif

# ABSTRACT_SOURCE=4_cts with another BUILD_DIR gives early views for the top
ABSTRACT_SOURCE ?= 6_final
engine-views:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/abstract.tcl,abstract_slow,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/abstract.tcl,abstract_typical,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=typical)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/abstract.tcl,abstract_fast,ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast)

engine-abstract: $(ENGINE_VIEWS)

# sign-off of the routed engine, and the flush of both scan chains through its final netlist
engine-signoff: $(ENGINE_RESULTS)/6_final.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_engine.toml -j $(NUM_CORES) --out $(abspath $(BUILD_DIR))/signoff/spgemm_engine

engine-scan: $(ENGINE_RESULTS)/6_final.odb
	bash $(PROJECT_ROOT)/tests/scan/run.sh $(ENGINE_RESULTS)/6_final.v $(ENGINE_WORK)/scan

# the flush of all twelve chains through the top's final netlist and the engine's
.PHONY: cluster-scan
cluster-scan: $(CLUSTER_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.odb
	bash $(PROJECT_ROOT)/tests/scan/run_cluster.sh $(CLUSTER_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.v $(CLUSTER_WORK)/scan

# the logic of this engine's final database against another's (COMPARE_WORK), buffers,
# sizes, thresholds and interchangeable inputs aside; exits 1 on any difference
engine-compare: $(ENGINE_RESULTS)/6_final.odb
	mkdir -p $(ENGINE_WORK)/compare
	ODB=$(abspath $(COMPARE_WORK))/results/6_final.odb OUT=$(ENGINE_WORK)/compare/other.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/netlist_hash.tcl
	ODB=$(ENGINE_RESULTS)/6_final.odb OUT=$(ENGINE_WORK)/compare/this.txt \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/netlist_hash.tcl
	python3 $(PROJECT_ROOT)/scripts/netlist_compare.py $(ENGINE_WORK)/compare/other.txt $(ENGINE_WORK)/compare/this.txt

engine: engine-abstract engine-signoff engine-scan

engine-early:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_engine.toml --early $(ENGINE_RESULTS)/3_place.odb

# cluster
cluster-synth:
	$(call orfs,$(CLUSTER_WORK),cluster,synth)

cluster-netlist:
	$(call orfs,$(CLUSTER_WORK),cluster,$(CLUSTER_RESULTS)/1_2_yosys.v)

cluster-floorplan: $(ENGINE_VIEWS)
	$(call orfs,$(CLUSTER_WORK),cluster,floorplan)

cluster-gpl: $(ENGINE_VIEWS)
	$(call orfs,$(CLUSTER_WORK),cluster,3_3_place_gp)
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_gpl,CHECK_ODB=3_3_place_gp.odb)

cluster-place: $(ENGINE_VIEWS)
	$(call orfs,$(CLUSTER_WORK),cluster,place)

cluster-replace:
	cp $(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(CLUSTER_WORK),cluster,do-1_synth do-floorplan $(if $(FLOORPLAN_ONLY),,do-place))

cluster-check:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_place,CHECK_ODB=3_place.odb)

cluster-timing:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/report_placed.tcl,placed_timing)

# clock tree with its repair, global and detailed routing, fill and GDS
cluster-cts:
	$(call orfs,$(CLUSTER_WORK),cluster,cts)
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-retune BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

# the engines' clock chains tuned to the engine's views as given (4_1_cts.odb to 4_cts.odb)
cluster-retune:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/engine_retune.tcl,4_2_retune)

# global routing by the project's own step (flow/cluster/grt.tcl), redone after a new tree
cluster-grt:
	$(call orfs,$(CLUSTER_WORK),cluster,$(CLUSTER_RESULTS)/4_1_cts.odb)
	if [ ! $(CLUSTER_RESULTS)/4_cts.odb -nt $(CLUSTER_RESULTS)/4_1_cts.odb ]; then \
	  $(MAKE) -f $(FLOW_DIR)/flow.mk cluster-retune BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS); fi
	if [ ! $(CLUSTER_RESULTS)/5_1_grt.odb -nt $(CLUSTER_RESULTS)/4_cts.odb ]; then \
	  $(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/grt.tcl,5_1_grt); fi

cluster-route:
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-grt BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)
	if [ ! $(CLUSTER_RESULTS)/5_2_route_drt.odb -nt $(CLUSTER_RESULTS)/5_1_grt.odb ]; then \
	  $(call orfs,$(CLUSTER_WORK),cluster,do-5_2_route) && mv $(CLUSTER_RESULTS)/5_2_route.odb $(CLUSTER_RESULTS)/5_2_route_drt.odb \
	  && $(STAMPS) record cluster $(CLUSTER_WORK); fi
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-eco BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)

# slew, capacitance and hold on the extracted parasitics with the touched nets
# routed again (5_2_route_eco.odb), then the threshold-voltage swaps on a new
# extraction (5_2_route.odb)
cluster-eco:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/extract.tcl,5_2_extract,ECO_SOURCE=5_2_route_drt)
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/eco_repair.tcl,5_2_eco_repair,ECO_SOURCE=5_2_route_drt ECO_SDC=$(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc ECO_HOLD_MARGIN=10)
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/extract.tcl,5_2_extract_eco,ECO_SOURCE=5_2_route_eco)
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/vt_swap.tcl,5_2_eco,ECO_SOURCE=5_2_route_eco ECO_SDC=$(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10)

cluster-final:
	$(call orfs,$(CLUSTER_WORK),cluster,finish)

.PHONY: cluster-final-odb
cluster-final-odb: $(CLUSTER_RESULTS)/6_final.odb

cluster-signoff: $(CLUSTER_RESULTS)/6_final.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster.toml -j $(NUM_CORES) --out $(abspath $(BUILD_DIR))/signoff/spgemm_cluster

$(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.gds &: $(ENGINE_VIEWS)
	$(MAKE) -f $(FLOW_DIR)/flow.mk cluster-route BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(NUM_CORES) ENGINE_RESULTS=$(ENGINE_RESULTS)
	$(call orfs,$(CLUSTER_WORK),cluster,finish)

# bump feed points of the top's mesh for sign-off, a committed generated file
POWER_ODB ?= $(CLUSTER_RESULTS)/6_final.odb
cluster-power-sources:
	POWER_ODB=$(POWER_ODB) POWER_OUT=$(PROJECT_ROOT)/signoff/spgemm_cluster.power.toml \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/power_sources.tcl

# a global route of the placed top, for its overflow and congestion map
cluster-congestion:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/congestion.tcl,placed_congestion)

# the clock nets of the top's tree database as the global router lays them (diagnostic)
.PHONY: cluster-clock-detours
cluster-clock-detours:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/clock_detours.tcl,clock_detours)

# where detailed routing's violations lie: rounds 0 to DRT_LAST_ROUND of the
# top's global-route database, a DRC report after each round from the
# second on, and the last one's bins (diagnostic; writes no database)
DRT_LAST_ROUND ?= 3
.PHONY: cluster-drt-bins
cluster-drt-bins:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/drt_rounds.tcl,drt_rounds,DRT_LAST_ROUND=$(DRT_LAST_ROUND) DRT_OUT=$(CLUSTER_WORK)/drt_rounds)
	python3 $(PROJECT_ROOT)/scripts/drc_bins.py $(CLUSTER_WORK)/drt_rounds/drc.rpt-$(DRT_LAST_ROUND).rpt

# worst paths of the placed top through the edges placed by rule (diagnostic)
.PHONY: cluster-edges
cluster-edges:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/scripts/placed_edges.tcl,placed_edges)

# clock arrival of the port registers against their port's mean (diagnostic)
.PHONY: cluster-port-skew
cluster-port-skew:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/scripts/port_skew.tcl,port_skew)

# hold misses of the tree database without its hold buffers, by module (diagnostic)
.PHONY: cluster-hold-cause
cluster-hold-cause:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/cluster/hold_cause.tcl,hold_cause)

cluster-early:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb

# pictures of the placed levels
picture = $(call run,$(1),$(2),$(PROJECT_ROOT)/flow/picture.tcl,picture,ODB=$(1)/results/3_place.odb SHAPES=$(1)/objects/placed.shapes) && \
	$(KLAYOUT) -zz -rd shapes=$(1)/objects/placed.shapes -rd out=$(1)/$(2)_placed.png -rd width=$(3) -rd height=$(4) -r $(PROJECT_ROOT)/flow/picture.py

engine-picture:
	$(call picture,$(ENGINE_WORK),engine,1000,1000)

cluster-picture:
	$(call picture,$(CLUSTER_WORK),cluster,1400,1243)

# the routed top from its GDS (doc/images/cluster_routed.png)
.PHONY: cluster-routed-picture
cluster-routed-picture:
	$(KLAYOUT) -zz -rd gds=$(CLUSTER_RESULTS)/6_final.gds -rd out=$(CLUSTER_WORK)/cluster_routed.png \
	  -rd width=1400 -rd height=1286 -r $(PROJECT_ROOT)/flow/routed_picture.py

# ci: engine through global placement and the checks, the top's netlist, early sign-off on both
flow-ci: engine-gpl cluster-netlist
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v

flow-place: engine-place engine-check engine-timing engine-picture cluster-place cluster-check cluster-timing cluster-picture

clean-engine:
	rm -rf $(addprefix $(ENGINE_WORK)/,results logs reports objects engine_placed.png)

clean-cluster:
	rm -rf $(addprefix $(CLUSTER_WORK)/,results logs reports objects cluster_placed.png)

# flat timing of the top with its four engines, from both levels' final netlists and sign-off's parasitics
# FLAT_NAME=spgemm_cluster_narrow with CLUSTER_WORK on the narrowed revision's folder times that revision.
FLAT_NAME ?= spgemm_cluster
.PHONY: cluster-flat-timing
cluster-flat-timing:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) STA=$(STA) OPENROAD=$(OPENROAD) \
	FLAT_ENGINE=$(ENGINE_WORK)/results/6_final.v FLAT_CLUSTER=$(CLUSTER_RESULTS)/6_final.v \
	FLAT_ENGINE_SPEF=$(abspath $(BUILD_DIR))/signoff/spgemm_engine/parasitics/CORNER.spef \
	FLAT_CLUSTER_SPEF=$(abspath $(BUILD_DIR))/signoff/$(FLAT_NAME)/parasitics/CORNER.spef \
	FLAT_OUT=$(abspath $(BUILD_DIR))/flat/$(FLAT_NAME) bash scripts/flat_timing.sh
include $(FLOW_DIR)/narrow.mk
include $(FLOW_DIR)/views.mk

# Each level the goals name is synced once a run, before make compares any
# date: results of unchanged inputs are touched in stage order and the rest
# moved to stale/. STAMPS_SYNCED=1 leaves the results as they are.
STAMPS_GOALS := $(or $(MAKECMDGOALS),$(.DEFAULT_GOAL))
STAMPS_LEVELS := $(if $(filter engine% flow-%,$(STAMPS_GOALS)),engine) \
	$(if $(filter-out cluster-narrow%,$(filter cluster% flow-% all,$(STAMPS_GOALS))),cluster) \
	$(if $(filter cluster-narrow%,$(STAMPS_GOALS)),cluster_narrow)
ifeq ($(STAMPS_SYNCED)$(findstring n,$(firstword -$(MAKEFLAGS))),)
ifneq ($(strip $(STAMPS_LEVELS)),)
export STAMPS_SYNCED := 1
STAMPS_WORK_engine := $(ENGINE_WORK)
STAMPS_WORK_cluster := $(CLUSTER_WORK)
STAMPS_WORK_cluster_narrow := $(CLUSTER_NARROW_WORK)
$(foreach level,$(STAMPS_LEVELS),$(if $(shell $(STAMPS) sync $(level) $(STAMPS_WORK_$(level)) >&2 || echo failed),$(error stamps: sync of $(level) failed)))
endif
endif
