# ==============================================================================
# mbist.sdc
# Top-level constraints, memory BIST mode
# ==============================================================================

set fht_mode mbist
source constraints/cheviot_fht/cheviot_fht.sdc
