# ==============================================================================
# view.sdc
# Statistics partition constraints for the top's timing views
# ==============================================================================

set fht_mode view
source constraints/fht_stats/fht_stats.sdc
