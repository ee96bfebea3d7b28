# ==============================================================================
# flow.sdc
# Statistics partition constraints for the physical flow
# ==============================================================================

set fht_mode flow
source constraints/fht_stats/fht_stats.sdc
