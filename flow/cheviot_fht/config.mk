# ==============================================================================
# config.mk
# Flow settings of the top level
# ==============================================================================

export DESIGN_NAME = cheviot_fht
FHT_MACROS         = fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

FHT_TOP_DIR = $(FHT_FLOW_DIR)/cheviot_fht

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The partitions enter as views of their routed databases, one Liberty file
# per corner, written by partition_views.py, and as their GDS.
FHT_VIEWS ?= $(FHT_ROOT)/build/views

export SYNTH_BLACKBOXES = fht_lane fht_stats
export ADDITIONAL_LEFS += $(FHT_VIEWS)/fht_lane.lef $(FHT_VIEWS)/fht_stats.lef
export SLOW_LIB_FILES  += $(FHT_VIEWS)/fht_lane_slow.lib $(FHT_VIEWS)/fht_stats_slow.lib
export FAST_LIB_FILES  += $(FHT_VIEWS)/fht_lane_fast.lib $(FHT_VIEWS)/fht_stats_fast.lib
export ADDITIONAL_GDS   = $(FHT_VIEWS)/fht_lane.gds $(FHT_VIEWS)/fht_stats.gds

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Keeps the four time-of-day branch registers apart, so that each can stand
# beside its own lane, and cleans the partition instances.
export SYNTH_CANONICALIZE_TCL = $(FHT_TOP_DIR)/synth_canonicalize.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Four lanes and three channels of at most 12 um across, lane, band and
# statistics row up, with a 4 um margin on every side. floorplan.tcl checks
# the sum again against the partition views.
export DIE_AREA  = 0 0 700 233.2
export CORE_AREA = 1.08 1.08 698.92 232.12

export FOOTPRINT_TCL       = $(FHT_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FHT_TOP_DIR)/partitions_fixed.tcl
export PDN_TCL             = $(FHT_TOP_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.50
export MAX_ROUTING_LAYER = M7

# The MAC pins feed the lane pins over a 4 um stub, which the partition
# budgets already count, so no port buffer is put between them.
export DONT_BUFFER_PORTS = 1

export POST_GLOBAL_PLACE_TCL = $(FHT_TOP_DIR)/place_tod_register.tcl
export PRE_RESIZE_TCL        = $(FHT_TOP_DIR)/scan_enable_tree.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The lane inputs from the MAC ports need about 160 ps of hold at the fast
# corner, eight buffers on each of some 600 bits. The tree builder drives two
# lane clock pins 176 um apart from one buffer, and the wire to u_lane3/clk
# takes 166 ps that its balancing does not see. The resizer's default of 20%
# more buffers stopped hold repair with RSZ-0060 at 4,104; at 60% it inserted
# 9,510 and left 65 ps at u_lane3/tx_tready.
export FHT_MAX_BUFFER_PERCENT = 60

# With that tree, repair after global routing chased hold misses of 278 ps at
# the band registers behind the lanes for over half an hour, so the first
# pass routes without it and leaves the misses to sign-off. The cure is a
# clock branch of its own for each partition pin.
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FHT_TOP_DIR)/final_rc.tcl
