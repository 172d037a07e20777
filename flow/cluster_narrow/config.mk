include $(PROJECT_ROOT)/flow/cluster/config.mk

export DESIGN_NICKNAME = spgemm_cluster_narrow

# floorplan, the base outline less its east 8%, on the site grid
# Scripts that set chip coordinates take them from the base's width, so the
# keep-out, the engines, the east strip and the channel pins stay in place.
export CLUSTER_REVISION = narrow

# Before the global route the narrowed bank channel holds 883 um2 of gates,
# buffers and hold cells beside its held registers, with room for 787 um2 at
# the base's 55% (run route-22), so its bound is 65%.
export SPREAD_DENSITY = 0.65
export CLUSTER_BASE_WIDTH = $(word 1,$(DIE_SIZE))
NARROW_WIDTH = $(shell echo $(CLUSTER_BASE_WIDTH) | awk '{printf "%.3f", int(0.92 * $$1 / 0.054 + 1e-6) * 0.054}')
export DIE_AREA = 0 0 $(NARROW_WIDTH) $(word 2,$(DIE_SIZE))
export CORE_AREA = 0 0.54 $(NARROW_WIDTH) $(word 2,$(DIE_SIZE))

# scan chains stitched as the base's (flow/cluster/scan_stitch.tcl)
export SCAN_CHAIN_ORDER = $(RESULTS_DIR)/scan_chains_base.txt

# the base's global placement step, then the gates in front of the registers
# that it places by rule follow them (flow/cluster_narrow/global_place.tcl)
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/cluster_narrow/global_place.tcl
