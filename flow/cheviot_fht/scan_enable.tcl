# ==============================================================================
# scan_enable.tcl
# Opens the scan enable to repair_design
# ==============================================================================

# The functional constraints hold dft_scan_en at 0, and repair_design leaves
# a constant net alone, so the enable would reach every scan flop as one
# unbuffered net. The case analysis is lifted for this stage only, so that
# the buffer tree needed in shift mode is built. Later stages read the
# constraints again.
unset_case_analysis [get_ports dft_scan_en]
