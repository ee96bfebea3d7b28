# ==============================================================================
# shift.sdc
# Statistics partition constraints, scan shift mode
# ==============================================================================

set fht_mode shift
source constraints/fht_stats/fht_stats.sdc
