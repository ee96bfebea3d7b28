# ==============================================================================
# func.sdc
# Statistics partition constraints, functional mode
# ==============================================================================

set fht_mode func
source constraints/fht_stats/fht_stats.sdc
