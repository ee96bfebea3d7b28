# ==============================================================================
# view.sdc
# Lane partition constraints for the top's timing views
# ==============================================================================

set fht_mode view
source constraints/fht_lane/fht_lane.sdc
