# ==============================================================================
# common.mk
# Flow settings shared by every level
# ==============================================================================

FHT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FHT_FLOW_DIR := $(FHT_ROOT)/flow

export PLATFORM         = asap7
export DESIGN_NICKNAME  = $(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

FHT_DESIGN_JSON ?= $(FHT_ROOT)/designs/$(DESIGN_NAME).json
FHT_RTL         ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(FHT_DESIGN_JSON)'))['files']))")
export VERILOG_FILES = $(addprefix $(FHT_ROOT)/,$(FHT_RTL))
export SDC_FILE      = $(FHT_ROOT)/constraints/$(DESIGN_NAME)/flow.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT
export CORNER       = WC
export CORNERS      = slow fast

FHT_MACRO_LEFS = $(foreach macro,$(FHT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
FHT_MACRO_LIBS = $(foreach macro,$(FHT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS += $(FHT_MACRO_LEFS)
export ADDITIONAL_LIBS += $(FHT_MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(FHT_MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(FHT_MACRO_LIBS)
# The ECO also times the typical corner, which sign-off checks too
# (flow.mk sets its CORNERS).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FHT_MACRO_LIBS)

# The fake macros have LEF and Liberty views only.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 941

# The stock half-adder chain for increments missed the clock by 350 ps on the
# counters, so adders are left to the Kogge-Stone map and ABC.
export ADDER_MAP_FILE =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export FOOTPRINT_TCL       = $(FHT_FLOW_DIR)/place_objects.tcl
export MACRO_PLACEMENT_TCL = $(OBJECTS_DIR)/floorplan/macros.tcl
export POST_FLOORPLAN_TCL  = $(FHT_FLOW_DIR)/scan_replace.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# The macro placer checks even fixed macros against its halo, and the
# platform's 10 um does not fit a register file in the statistics row.
export MACRO_PLACE_HALO    = 2 2
export TNS_END_PERCENT     = 100

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export POST_PDN_TCL = $(FHT_FLOW_DIR)/check_supply.tcl

# ------------------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# cts_prepare.tcl stitches the scan chains and takes the macro clock pins off
# the tree; cts_finish.tcl hangs them on the register tree, reads the SDC
# again against the built tree and repairs timing. The flow unsets SDC_FILE
# before this stage, so the path goes under a name of its own.
export PRE_CTS_TCL            = $(FHT_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FHT_FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Global route's repair runs setup, then hold with the hold delay cells
export PRE_GLOBAL_ROUTE_TCL   = $(FHT_FLOW_DIR)/hold_cells.tcl
export FHT_SDC               := $(SDC_FILE)
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R

# Clusters of up to 20 sinks on BUFx8 left routed leaf nets at 92 ps of
# clock-pin slew at the typical corner, against 60.
export CTS_CLUSTER_SIZE     = 10
export CTS_CLUSTER_DIAMETER = 20

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Routed slew at the slow corner came out up to 3% over the repaired estimate
# (0.329 ns against the 0.32 ns limit on three statistics pins).
export SLEW_MARGIN        = 10
