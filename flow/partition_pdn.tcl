# ==============================================================================
# partition_pdn.tcl
# Power grid of the lane and statistics partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their full width. M5 straps at
# half the core pitch cross them, and the core M6 straps join the M5 straps.
# The halo stays inside the 2 um row cut-out around each macro, so that the
# core straps still reach the outermost rail. With a 2 um halo that rail was
# fed only from straps 21.6 um apart, and a clock buffer on it dropped 1.09%.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
