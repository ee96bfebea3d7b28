# ==============================================================================
# mbist.sdc
# Statistics partition constraints, memory BIST mode
# ==============================================================================

set fht_mode mbist
source constraints/fht_stats/fht_stats.sdc
