# ==============================================================================
# func.sdc
# Lane partition constraints, functional mode
# ==============================================================================

set fht_mode func
source constraints/fht_lane/fht_lane.sdc
