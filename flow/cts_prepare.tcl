# ==============================================================================
# cts_prepare.tcl
# Scan chains, macro clock pins and clock wire model before CTS
# ==============================================================================

source $::env(FHT_FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# The tree builder gives the SRAMs a tree of their own, which clocks them far
# from the registers that talk to them. Their clock pins leave the tree here
# and hang on the register tree afterwards. Hardened partitions leave it too:
# at the top the builder drove two lane clock pins 176 um apart from one
# buffer, and each partition now gets a branch of its own after the tree.
set ::fht_macro_clock_pins {}
set ::fht_partition_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  set master [$inst getMaster]
  if {[string match fake* [$master getName]]} {
    lappend ::fht_macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName]]
  } elseif {[$master isBlock]} {
    lappend ::fht_partition_clock_pins [list [$inst getName] [[$pin getMTerm] getName]]
  } else {
    continue
  }
  $pin disconnect
}
puts "cts_prepare: [llength $::fht_macro_clock_pins] macro and\
  [llength $::fht_partition_clock_pins] partition clock pins taken off the tree"

# Register groups on tap buffers, at the top only
if {[info exists ::env(FHT_CLOCK_TAPS_TCL)]} {
  source $::env(FHT_CLOCK_TAPS_TCL)
}

# ------------------------------------------------------------------------------
# Clock wire model
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is for M2 and M3; the tree is routed on
# M4 and M5.
set_wire_rc -clock -layer M5
