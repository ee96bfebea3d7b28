# ==============================================================================
# final_rc.tcl
# Wire resistance of M8 and M9 for the final report
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The values follow the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
