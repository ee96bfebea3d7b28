# ==============================================================================
# top_pdn.tcl
# Power grid of the top level
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top regions and die mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the V6 and V8 spacing rules, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition brings its supplies out as M6 straps, which the M8 mesh lands on.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {fht_lane fht_stats} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M8} -cut_pitch {0.34 0.08}
