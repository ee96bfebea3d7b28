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

# The register files set the height. The width was sized from the synthesized
# cell area with scan flops for 45% after placement, under the 52% target.
# The routed cell area (2,809 um2 with taps, R07) filled the 196 x 42 um
# outline to 49.88%, under the 51% to 53% band. The height is cut to the
# lowest that keeps all eight supply strap pairs (the top VDD strap ends at
# 39.921 um): 144 rows instead of 147, for 51.3% on R07's cell area. The
# width, the pins and the supply straps stay where they were, so the top's
# wiring to the partition is unchanged and its die still follows from the
# partitions within its 1 um tolerance (north margin 4.96 um).
export DIE_AREA  = 0 0 196 41.04
export CORE_AREA = 1.08 1.08 194.92 39.96

export PDN_TCL = $(FHT_FLOW_DIR)/partition_pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M6
