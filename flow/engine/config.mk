export PLATFORM = asap7
export DESIGN_NAME = spgemm_engine
export DESIGN_NICKNAME = spgemm_engine

ENGINE_DIR = $(PROJECT_ROOT)/flow/engine
MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128

ENGINE_RTL = sram_256x64 sram_256x32 sram_256x128 fp64_add fp64_mul hash_accum sorter task_queue bfetch spgemm_engine

# synthesis of the engine's own RTL, so that work on the top's files leaves it alone
export VERILOG_FILES = $(foreach m,$(ENGINE_RTL),$(RTL_DIR)/$(m).v)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK SE
export SDC_FILE = $(PROJECT_ROOT)/constraints/spgemm_engine.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# timing corners, with the typical SRAM views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner, for the top's typical view of the engine only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 15
# Routing took up to 90 ps from the clock gates' enables and pushed 90 pins
# over the slew limit at the slow corner, so the repairs keep a margin.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 30

# floorplan: a fixed outline of 165.365 um square (27,345.6 um2, under the
# 27,500 um2 bound), which the top's floorplan is sized from. An outline sized
# from the netlist's area grew with the RTL: at 54.4% utilization the netlist
# of the throughput change came to 27,678 um2.
export DIE_AREA = 0 0 165.365 165.365
export CORE_AREA = 0.54 0.54 164.825 164.825
export FOOTPRINT_TCL = $(ENGINE_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# clock tree, then setup and hold repair against the constraints as they read with the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# one tree for clock gates and registers, balanced after the tree
# (flow/clock_balance.tcl): on a tree of their own the gates were clocked some
# 70 ps ahead of the flops that launch their enables
# Leaf clusters of at most 30 um across: on run route-5 one leaf net of ten
# sinks over the default 50 um reached 60.95 ps of clock slew at the typical
# corner (limit 60 ps), most of it in its wire.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_insertion_delay
# leaves that the tree builder left wider than that are split after it (flow/clock_split.tcl)
export CLOCK_SPLIT_SPAN = 30
# Balancing chains of BUFx4, one row apart: BUFx12 chains stacked on one row
# drew 5.3 mW in all and set the worst drop on VDD (flow/clock_balance.tcl).
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_STAGE = 22.5
export CLOCK_BALANCE_SPREAD = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export ENGINE_FLOW_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_DIR)/global_route.tcl
# Global routing runs as the project's own step (flow/grt.tcl), with one repair
# on the route's parasitics; the flow's variables below set its route.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -allow_congestion -verbose
# Detailed routing stops after round 13, and the ECO stage routes again what
# is left (flow/drc_eco.tcl). On the layout of commit 4c5a9df rounds 12 to 14
# stayed at 22 violations, all in one 20 um spot at the top of a hash key
# macro, at about 3 minutes a round.
export DETAILED_ROUTE_END_ITERATION = 13
