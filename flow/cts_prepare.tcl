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
# and hang on the register tree afterwards. Hardened partitions stay on the
# tree, which balances them by the insertion delay of their views.
set ::fht_macro_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {![string match fake* [[$inst getMaster] getName]]} { continue }
  lappend ::fht_macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName]]
  $pin disconnect
}
puts "cts_prepare: [llength $::fht_macro_clock_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock wire model
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is for M2 and M3; the tree is routed on
# M4 and M5.
set_wire_rc -clock -layer M5
