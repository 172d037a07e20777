export PLATFORM = asap7
export DESIGN_NAME = spgemm_cluster
export DESIGN_NICKNAME = spgemm_cluster

CLUSTER_DIR = $(PROJECT_ROOT)/flow/cluster
MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
ENGINE_LEF = $(ENGINE_RESULTS)/spgemm_engine.lef

# synthesis, with the engine as a black box
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = spgemm_engine
export SYNTH_CANONICALIZE_TCL = $(CLUSTER_DIR)/canonicalize.tcl
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
export SDC_FILE = $(PROJECT_ROOT)/constraints/spgemm_cluster.flow.sdc
export CLUSTER_FUNC_SDC = $(PROJECT_ROOT)/constraints/spgemm_cluster.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(ENGINE_LEF)
# slang elaborates every module in the list, the engine's own too, so its key macro must be known here
export ADDITIONAL_LIBS = $(foreach m,$(MACROS) fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# timing corners, with one view of the engine for each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_RESULTS)/spgemm_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_RESULTS)/spgemm_engine_fast.lib
export HOLD_SLACK_MARGIN = 10

# floorplan, a die of 2.5 (we + c/2) by (he + c/2) / 0.45 around four engines and 12 um channels
# The die is made taller where the macros need it: the east strip's stack of
# four banks and the tag array, and the south band's upright lookahead window
# below the engines, each with 1 um to spare.
ENGINE_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(ENGINE_LEF))
MACRO_HEIGHTS = $(foreach m,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(shell awk '$$1 == "SIZE" {print $$4; exit}' $(PLATFORM_DIR)/lef/$(m).lef))
DIE_SIZE = $(shell echo $(ENGINE_SIZE) $(MACRO_HEIGHTS) | awk '{w = 2.5 * ($$1 + 6); h = ($$2 + 6) / 0.45; \
  stack = 4 * ($$3 + 1.0) + $$4 + 0.54 + 1.0; band = ($$2 + 6 + $$5 + 1.0 + 0.54 + 1.0) / 0.55; \
  if (stack > h) h = stack; if (band > h) h = band; \
  printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27}')
export DIE_AREA = 0 0 $(DIE_SIZE)
# two rows of margin on the south edge keep the bottom rail's vias inside the die
export CORE_AREA = 0 0.54 $(DIE_SIZE)
export FOOTPRINT_TCL = $(CLUSTER_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CLUSTER_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_DIR)/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Routability iterations on the top never improved on their snapshot and took
# twenty minutes, so congestion is judged by a global route of the placed top.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/global_place.tcl
# cell area along the bank channel and the horizontal channel at most 45% of
# each 1 um stretch after global placement and 55% before the global route
# (flow/cluster/spread.tcl). On run route-18 the bins of 80 to 85% held three
# quarters of detailed routing's violations. At 60% both times (run route-20)
# the registers, which only the first spreading moves, still filled the
# channels once the tree and hold cells were in, and the bank channel kept
# 1,115 violations after round 3.
export SPREAD_PLACE_DENSITY = 0.45
export SPREAD_DENSITY = 0.55
# The horizontal channel is 12 um tall and its held registers and tree
# cells crowd its stretch next to the keep-out, so at 55% run route-22 moved
# its gates 11 um west on average and up to 30 um, and the global route's
# overflow gathered there on the horizontal layers (143 gcells after 30
# rounds, against 30 after 20). At 60% the gates of run route-20 moved 1.9 um
# and the route ended with 13 gcells over.
export SPREAD_HORIZONTAL_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# clock tree, then setup and hold repair against the constraints as they read with the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# the flags that the flow would give, and no moves out of blockages (flow/cluster/cts_pre.tcl)
# One tree for clock gates and registers: by default the tree builder hangs the
# 188 gates on a tree of their own, which parted from the registers' tree at the
# clock port, so that every path between a gated and an ungated register paid
# the derate on the whole insertion delay of both (60 ps at the fast corner);
# hold repair then added 12,000 buffers. The gates' deeper branches are
# balanced after the tree (flow/clock_balance.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware -no_insertion_delay
export PRE_CTS_TCL = $(CLUSTER_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# hold repair with the kit's delay cells (flow/hold_cells.tcl): on the tree
# database of run route-10 they took 5,538 hold cells where BUFx2 took 12,962
# (run route-12)
export HOLD_CELLS = HB*xp67_ASAP7_75t_R
# The engines are clocked 40 ps after their due time at the fast corner
# (flow/cluster/engine_retune.tcl): their outputs into the write-back buffers
# missed hold by up to 83 ps on placement parasitics, while their inputs held
# at least 59.6 ps and their outputs had 350 ps of setup to spare; on the tree
# database of run route-10 this took the channel's hold cells from 1,163 to
# 699 (run route-12).
export ENGINE_CLOCK_OFFSET = 40
export POST_CTS_TCL = $(CLUSTER_DIR)/cts_post.tcl
# scan enable and test mode as trees built by location before the balance
export SCAN_TREE_TCL = $(CLUSTER_DIR)/scan_tree.tcl
export SDC_FILE_CLUSTER = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl
# Twenty rounds left 35 edges over on run t6 (502, 235, 69, 17 and 5 gcells at
# rounds 5 to 20), still falling.
# Resistance-aware routing keeps the clock nets off the detours: on the tree
# database of run route-13 the plain route sent clknet_4_5_0_clk (3 loads,
# 62 um on a route of the clock nets alone) over 298 um and read setup -731 ps
# and hold -273 ps before the repair; resistance-aware, 63.6 um, setup -90 ps,
# hold -21.6 ps, 0 edges over (16.5 minutes against 12.5).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 10 -allow_congestion -verbose -resistance_aware
# global routing runs as the project's own step (flow/grt.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
# setup and hold at global route (flow/grt_repair.tcl); with the clock nets
# routed resistance-aware, hold read -21.6 ps before the repair (run route-13)
export GRT_REPAIR_HOLD = 1
# and a second round for slew after the repair's incremental route
export GRT_REPAIR_ROUNDS = 2
# held at 0 by the constraints, buffered by that step's repair_design
export DESIGN_REPAIR_FREE_PORTS = test_mode

# Detailed routing stops after round 11, and the ECO stage's own route
# (flow/eco_repair.tcl) takes up what is left. On run route-13 round 11 ended
# at 81 violations in 75 minutes, and the guide-tile rounds 12 to 14 that
# followed took 54, 35 and 25 minutes each for 39 and 34.
export DETAILED_ROUTE_END_ITERATION = 11
# antennas are checked after the ECO stage's route
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# finish, with the routed engine's layout merged in
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/final_pre.tcl
export ADDITIONAL_GDS = $(ENGINE_RESULTS)/6_final.gds
