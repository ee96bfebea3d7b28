# ==============================================================================
# partitions_fixed.tcl
# Confirms that the floorplan fixed every partition
# ==============================================================================

# floorplan.tcl places the partitions, so the macro placer must find none
# left to move.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![$inst isFixed]} {
    utl::error FLW 30 "partitions_fixed: [$inst getName] is not fixed"
  }
}
