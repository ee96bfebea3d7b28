# ==============================================================================
# shift.sdc
# Lane partition constraints, scan shift mode
# ==============================================================================

set fht_mode shift
source constraints/fht_lane/fht_lane.sdc
