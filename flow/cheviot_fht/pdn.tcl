# ==============================================================================
# pdn.tcl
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
# Top grid
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps serve the top's own rows on the partitions' pitch.
# M8 and M9 run over the whole die and carry the block's supply pins.
#
# M7 straps join M6 to M8. With M6 stacked straight onto M9 through M8,
# pdngen left every top region without M6 (PDN-0179). At a 21.6 um pitch
# they take about 5% of the M7 tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Each partition brings VDD and VSS out as horizontal M6 straps, which the
# top's M7 straps cross.
#
# The south halo is 1 um, so that the top's VDD M6 strap at y 1.98 um runs
# unbroken below the lanes. With 2 um it was cut at every lane, the rails of
# the south margin were fed only from the channels, and a buffer there
# dropped 31% of VDD.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {fht_lane fht_stats} \
  -halo {2.0 1.0 2.0 2.0}

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
