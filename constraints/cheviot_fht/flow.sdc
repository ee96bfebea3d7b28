# ==============================================================================
# flow.sdc
# Top-level constraints for the physical flow
# ==============================================================================

set fht_mode flow
source constraints/cheviot_fht/cheviot_fht.sdc
