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

# ------------------------------------------------------------------------------
# Per-partition band registers
# ------------------------------------------------------------------------------

# Each partition has its own collar select and each lane its own lock
# register, so that each can stand beside its partition. They are equal, so
# they are kept in the same way as the branch registers above.
yosys proc cheviot_fht
yosys memory_map cheviot_fht
yosys opt_clean cheviot_fht

yosys select -assert-count 5 cheviot_fht/t:\$dff cheviot_fht/n:*band_bist_sel* %i
yosys select -assert-count 4 cheviot_fht/t:\$dff cheviot_fht/n:*band_lane_lock* %i
yosys setattr -set keep 1 cheviot_fht/t:\$dff cheviot_fht/n:*band_bist_sel* %i
yosys setattr -set keep 1 cheviot_fht/t:\$dff cheviot_fht/n:*band_lane_lock* %i
