# ==============================================================================
# config.mk
# Flow settings of the lane partition
# ==============================================================================

export DESIGN_NAME = fht_lane
FHT_MACROS         = fakeram_256x128 fakeram_256x64 fakeram7_64x28

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Sized from the synthesized cell area with scan flops for 44 to 46% after
# placement, which leaves the tree and repair room under the 53% target.
export DIE_AREA  = 0 0 164 163
export CORE_AREA = 1.08 1.08 162.92 161.92

export PDN_TCL = $(FHT_FLOW_DIR)/partition_pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M6
