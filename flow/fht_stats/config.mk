# ==============================================================================
# config.mk
# Flow settings of the statistics partition
# ==============================================================================

export DESIGN_NAME = fht_stats
FHT_MACROS         = fakeregfile_128x64 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The register files set the height. The width is sized from the synthesized
# cell area with scan flops for 45% after placement, under the 52% target.
export DIE_AREA  = 0 0 196 42
export CORE_AREA = 1.08 1.08 194.92 40.92

export PDN_TCL = $(FHT_FLOW_DIR)/partition_pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M6
