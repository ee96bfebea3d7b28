# ==============================================================================
# func.sdc
# Top-level constraints, functional mode
# ==============================================================================

set fht_mode func
source constraints/cheviot_fht/cheviot_fht.sdc
