# ==============================================================================
# test_nets.tcl
# Opens the static test inputs to repair_design
# ==============================================================================

# The functional constraints hold dft_scan_en and dft_test_mode constant,
# and repair_design leaves a constant net alone, so both would reach their
# loads across the die unbuffered. The case analysis is lifted for this
# stage only, so that the buffer trees needed in shift mode are built.
# Later stages read the constraints again.
unset_case_analysis [get_ports {dft_scan_en dft_test_mode}]
