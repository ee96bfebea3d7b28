# ==============================================================================
# shift.sdc
# Top-level constraints, scan shift mode
# ==============================================================================

set fht_mode shift
source constraints/cheviot_fht/cheviot_fht.sdc
