# ==============================================================================
# synth_canonicalize.tcl
# Top-level fixes before synthesis proper
# ==============================================================================

# ------------------------------------------------------------------------------
# Time-of-day branch registers
# ------------------------------------------------------------------------------

# The four branch registers of fht_tod are equal, and opt_merge would join
# them into one register that drives all lanes. The frontend reads them as a
# memory, so map that to flops first and mark each word keep. Elaboration
# names the module after its instance (fht_tod$cheviot_fht.u_tod).
yosys proc fht_tod*
yosys memory_map fht_tod*
yosys opt_clean fht_tod*

yosys select -assert-count 4 fht_tod*/t:\$dff fht_tod*/n:*tod_branch_q* %i
yosys setattr -set keep 1 fht_tod*/t:\$dff fht_tod*/n:*tod_branch_q* %i

# ------------------------------------------------------------------------------
# Partition instances
# ------------------------------------------------------------------------------

# The frontend gives each black-box lane the genvar of its bank-select loop
# as a parameter, which the netlist reader then rejects. A hardened block
# takes no parameters, so the stray one is removed.
yosys setparam -unset bank cheviot_fht/t:fht_lane
