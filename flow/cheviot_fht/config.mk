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
export TYPICAL_LIB_FILES += $(FHT_VIEWS)/fht_lane_typical.lib $(FHT_VIEWS)/fht_stats_typical.lib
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
# With the 160 x 159.03 um lane: lane pitch 171.936 um (11.936 um
# channels), 684.13 x 229.33 um, 156,891 um2 against the 158,500 um2 outline.
export DIE_AREA  = 0 0 684.13 229.33
export CORE_AREA = 1.08 1.08 683.05 228.25

export FOOTPRINT_TCL       = $(FHT_TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FHT_TOP_DIR)/partitions_fixed.tcl
export PDN_TCL             = $(FHT_TOP_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.50
export MAX_ROUTING_LAYER = M7

export POST_GLOBAL_PLACE_TCL = $(FHT_TOP_DIR)/place_tod_register.tcl
# The top's own hook before global routing (hooks/pre_global_route.tcl)
export PRE_GLOBAL_ROUTE_TCL  = $(FHT_TOP_DIR)/hooks/pre_global_route.tcl
export PRE_RESIZE_TCL        = $(FHT_TOP_DIR)/scan_enable_tree.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The top's registers hang on tap buffers in groups, and the tree builder
# makes a local tree under each tap. After the tree, every tap and every
# partition clock pin gets a branch of its own from one trunk buffer,
# balanced against the partitions' insertion delay at the slow corner.
export FHT_CLOCK_TAPS_TCL     = $(FHT_TOP_DIR)/clock_taps.tcl
export FHT_CLOCK_BRANCHES_TCL = $(FHT_TOP_DIR)/clock_branches.tcl

# A leaf buffer more than 15 um from the centre of its registers moves there
# (cts_finish.tcl): one stood 47 um away and broke the clock slew limit at
# TT on 14 time-of-day trunk registers (R07).
export FHT_LEAF_RECENTRE_UM = 15

# The lane clock pins stand 60 ps later than the balance at the slow corner.
# The MAC's tx_tready input reaches each lane through its port buffer with
# 51 ps too little setup at the balance, and the receive inputs keep enough
# hold at the fast corner for the repair to close with one buffer or so.
export FHT_LANE_CLOCK_OFFSET = 60

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# The first routed run of this tree read hold 25 ps worse at FF after
# extraction than the repair after global routing had left it (the taps'
# delay buffers scale less than their wires between corners), and slew up to
# 11% over its estimate on the long band nets.
export HOLD_SLACK_MARGIN = 25
export SLEW_MARGIN       = 25

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Repair on the routed top, timed with copies of the sign-off parasitics of
# 5_4_before_eco.odb, or with the flow's own extraction where there are none.
# The first sign-off of this flow left setup -28.9 ps on 21 endpoints, hold
# -5.2 ps at FF on 14 and slew up to 0.385 ns on 8 band pins.
export FHT_ECO_REPAIR              = 1
export FHT_ECO_SPEF                = slow $(RESULTS_DIR)/5_4_before_eco.SS.spef \
                                     typical $(RESULTS_DIR)/5_4_before_eco.TT.spef \
                                     fast $(RESULTS_DIR)/5_4_before_eco.FF.spef
export FHT_ECO_SETUP_MARGIN        = 10
# Flat timing read the MAC inputs' hold 9.1 ps worse at FF than the sign-off
# on the lane views, and the ECO's own extraction read tx0_tready into
# u_lane0 4.3 ps better than the sign-off's (+7.2 and +2.9 ps, R08), so the
# hold margins cover both. Hold repair leaves input port paths alone, so
# they get delay cells on the port's own branch after it (eco.tcl).
export FHT_ECO_HOLD_MARGIN         = 15
export FHT_ECO_HOLD_BUFFER_PERCENT = 2
export FHT_ECO_PORT_HOLD_MARGIN    = 15
# The views read the MAC inputs' hold about 19 ps better than flat timing
# at the same reference register (R11: +11.0 ps on the views, about -7.7 ps
# flat at FF, an estimate from flat timing's later reference). The repair
# holds these ports 20 ps under their minimum budget of 0, so that the
# views' hold margin stands in flat timing too.
export FHT_ECO_INPUT_HOLD_MARGINS  = rx?_* 20 tx?_tready 20
# Each partition clock pin is centred on its boundary paths, with setup
# slack kept this far (ps) above hold slack (partition_clock_balance.tcl).
# The routed lane clock pins of R08 stood 80 ps apart, and flat timing read
# the MAC inputs about 25 ps worse in setup and 9 ps worse in hold than the
# sign-off on the views.
export FHT_ECO_PARTITION_CLOCKS    = 1
export FHT_ECO_CLOCK_SETUP_BIAS    = 16
# Time-of-day port registers fed straight from their port buffers
# (tod_bypass.tcl), for a database placed before placement did it
export FHT_ECO_TOD_BYPASS          = 1
# Output port nets longer than this (um) get repeaters (eco.tcl)
export FHT_ECO_PORT_WIRE_UM        = 90
# The repair removes no buffers, as in the lane. On the top's routed
# database, with incremental global routing started, the first setup move
# (a buffer removal, which merges the two nets' global routes) stopped the
# round with GRT-0703, no route segment at a pin position, on the path into
# u_tod.tod_pin_q[5] (R14).
export FHT_ECO_SKIP_BUFFER_REMOVAL = 1
# Weak drivers of partition input pins under this setup slack (ps) on the
# views, whose edge at the pin is more than FHT_ECO_PIN_DRIVE_EDGE (ps)
# slower than a BUFx4f's, are sized up (partition_pin_drive.tcl). R09's
# boundary table shows view and flat setup up to 102.7 ps apart. In the
# flat trial a BUFx4f in place of the BUFx2 on u_lane0/tx_tready gained
# 21.3 ps; the 20 ps limit leaves the short receive nets alone.
# An edge over FHT_ECO_PIN_DRIVE_EDGE_MAX (ps) is slower than any that the
# lane's own sign-off gives its inputs (74.5 ps at tx_tready).
export FHT_ECO_PIN_DRIVE_SLACK     = 110
export FHT_ECO_PIN_DRIVE_EDGE      = 20
export FHT_ECO_PIN_DRIVE_EDGE_MAX  = 75
# Delay cells under this setup slack (ps) whose hold is over the hold margin
# get smaller (hold_trim.tcl). Flat timing read the MAC receive inputs up
# to 43.1 ps worse in setup than the views (R09).
export FHT_ECO_HOLD_TRIM_SETUP     = 50

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FHT_TOP_DIR)/final_rc.tcl
