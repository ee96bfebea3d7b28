# ==============================================================================
# flow.sdc
# Lane partition constraints for the physical flow
# ==============================================================================

set fht_mode flow
source constraints/fht_lane/fht_lane.sdc
