FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= $(PROJECT_ROOT)/build
RTL_DIR ?= $(PROJECT_ROOT)/rtl
NUM_CORES := 4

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
# rule of their own, so it runs serially even under a parallel make.
orfs = mkdir -p $(1) && cd $(1) && $(MAKE) -j 1 --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(2)/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(1) \
	RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
	PROJECT_ROOT=$(PROJECT_ROOT) RTL_DIR=$(abspath $(RTL_DIR)) ENGINE_RESULTS=$(ENGINE_RESULTS) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(STA) YOSYS_EXE=$(YOSYS) KLAYOUT_CMD=$(KLAYOUT) $(3)

# run WORK LEVEL SCRIPT LOG [VARIABLES]: an own script in the level's flow environment
run = $(call orfs,$(1),$(2),run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) $(5))

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-replace engine-abstract engine-check engine-timing engine-picture engine-early
.PHONY: cluster-synth cluster-netlist cluster-floorplan cluster-gpl cluster-place cluster-replace cluster-check cluster-timing cluster-picture cluster-early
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
	cp $(PROJECT_ROOT)/constraints/spgemm_engine.func.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(ENGINE_WORK),engine,do-1_synth do-floorplan $(if $(FLOORPLAN_ONLY),,do-place))

engine-check:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_place,CHECK_ODB=3_place.odb)

engine-timing:
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/report_placed.tcl,placed_timing)

# views of the placed engine for the top, one corner a session
ENGINE_VIEWS := $(ENGINE_RESULTS)/spgemm_engine.lef $(ENGINE_RESULTS)/spgemm_engine_slow.lib $(ENGINE_RESULTS)/spgemm_engine_fast.lib

$(ENGINE_VIEWS) &: $(ENGINE_RESULTS)/3_place.odb
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/abstract.tcl,abstract_slow,ABSTRACT_SOURCE=3_place CORNERS=slow)
	$(call run,$(ENGINE_WORK),engine,$(PROJECT_ROOT)/flow/abstract.tcl,abstract_fast,ABSTRACT_SOURCE=3_place CORNERS=fast)

$(ENGINE_RESULTS)/3_place.odb:
	$(call orfs,$(ENGINE_WORK),engine,place)

engine-abstract: $(ENGINE_VIEWS)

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
	cp $(PROJECT_ROOT)/constraints/spgemm_cluster.func.sdc $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(CLUSTER_WORK),cluster,do-1_synth do-floorplan $(if $(FLOORPLAN_ONLY),,do-place))

cluster-check:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,check_place,CHECK_ODB=3_place.odb)

cluster-timing:
	$(call run,$(CLUSTER_WORK),cluster,$(PROJECT_ROOT)/flow/report_placed.tcl,placed_timing)

cluster-early:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster.toml --early $(CLUSTER_RESULTS)/3_place.odb

# pictures of the placed levels
picture = $(call run,$(1),$(2),$(PROJECT_ROOT)/flow/picture.tcl,picture,ODB=$(1)/results/3_place.odb SHAPES=$(1)/objects/placed.shapes) && \
	$(KLAYOUT) -zz -rd shapes=$(1)/objects/placed.shapes -rd out=$(1)/$(2)_placed.png -rd width=$(3) -rd height=$(4) -r $(PROJECT_ROOT)/flow/picture.py

engine-picture:
	$(call picture,$(ENGINE_WORK),engine,1000,1000)

cluster-picture:
	$(call picture,$(CLUSTER_WORK),cluster,1400,1243)

# ci: engine through global placement and the checks, the top's netlist, early sign-off on both
flow-ci: engine-gpl cluster-netlist
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/spgemm_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v

flow-place: engine-place engine-check engine-timing engine-picture cluster-place cluster-check cluster-timing cluster-picture

clean-engine:
	rm -rf $(addprefix $(ENGINE_WORK)/,results logs reports objects engine_placed.png)

clean-cluster:
	rm -rf $(addprefix $(CLUSTER_WORK)/,results logs reports objects cluster_placed.png)
