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

# Sized from the routed cell area of run R06 (9,740 um2 with taps) for the
# 53% target: 9,740 / 0.53 = 18,377 um2 of free core beside the macros'
# 6,408 um2, in a core 157.84 um wide (1.08 um margins) and 581 rows high,
# which gives 53.1%. The die is 25,445 um2 against the 25,600 um2 outline.
export DIE_AREA  = 0 0 160 159.03
export CORE_AREA = 1.08 1.08 158.92 157.95

export PDN_TCL = $(FHT_FLOW_DIR)/partition_pdn.tcl

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MAX_ROUTING_LAYER = M6

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Timing repair on the routed database, timed with copies of the sign-off
# parasitics of 5_4_before_eco.odb, which each sign-off run replaces.
export FHT_ECO_REPAIR              = 1
export FHT_ECO_SPEF                = slow $(RESULTS_DIR)/5_4_before_eco.SS.spef \
                                     typical $(RESULTS_DIR)/5_4_before_eco.TT.spef \
                                     fast $(RESULTS_DIR)/5_4_before_eco.FF.spef

# The global route read the worst path 19 ps better than the sign-off
# extraction did, and the ECO's repair times the nets that it changes on
# Steiner trees, not on their routes.
export FHT_ECO_SETUP_MARGIN        = 10

# Flat timing read hold in the lane up to 18 ps below the lane's own figure
# at FF (u_sched.s1_period_q[0]: 8.3 ps alone, -9.9 ps in lane 0). A 12 ps
# margin covers 613 endpoints for about 570 buffers. 15 ps would take about
# 1,700, which the limit below does not allow.
export FHT_ECO_HOLD_MARGIN         = 12

# 2% of the lane's 67,600 cells stops the hold repair at about 1,350 buffers,
# so that the ECO routes a small share of the nets again.
export FHT_ECO_HOLD_BUFFER_PERCENT = 2

# Input port paths under this hold slack (ps) get delay cells on the port's
# own branch after the repair (eco.tcl). Hold repair left rsp_pending at
# -7.2 ps (FF) and tod_time[17] at -4.1 ps (TT) in R08's second round.
export FHT_ECO_PORT_HOLD_MARGIN    = 3

# Setup margins (ps) over the port budgets, for the repair alone
# (eco.tcl). Flat timing of R09 read tx0_tready into
# u_player.tx_tdata[113] at -30.9 ps at SS, 53.4 ps under the lane's own
# +22.5 ps on the same path: 30.7 ps of it came from the top's BUFx2 on the
# lane pin, which the top's ECO now sizes to the drive that this budget
# assumes (partition_pin_drive.tcl), and the rest from the top's clock
# reference and the lane's wire to its input buffer (a trial in the flat
# session with a BUFx4f on the pin still read -9.6 ps). With this margin
# and the 10 ps setup margin the repair holds the lane's own slack on these
# paths at 50 ps or more, 27.5 ps over R09's. The budget stays at 410 ps,
# as the specification gives it.
export FHT_ECO_INPUT_MARGINS       = tx_tready 40
# Hold margins (ps) under the port budgets' minimum of 0, for the repair
# alone. In the assembled block the MAC inputs reach the lane earlier than
# its own clock by more than the lane's constraints allow: counted from the
# top's reference register, flat timing of R11's databases reads the MAC
# receive hold about -7.7 ps at FF (+12.1 ps from the later flat-netlist
# mean, 19.8 ps later). The lane's repair therefore holds these paths at
# 20 ps past the budget, inside the lane where the delay lands next to the
# port register.
export FHT_ECO_INPUT_HOLD_MARGINS  = rx_* 20 tx_tready 20
# The repair's buffer removal crashed the lane's fourth round (SIGSEGV in
# its slew estimate, R10), so the lane's repair goes without it.
export FHT_ECO_SKIP_BUFFER_REMOVAL = 1
