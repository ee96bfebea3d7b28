# ==============================================================================
# mbist.sdc
# Lane partition constraints, memory BIST mode
# ==============================================================================

set fht_mode mbist
source constraints/fht_lane/fht_lane.sdc
