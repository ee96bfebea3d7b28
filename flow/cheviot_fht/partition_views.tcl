# ==============================================================================
# partition_views.tcl
# Abstract and timing view of one partition
# ==============================================================================

file mkdir $::env(FHT_VIEWS_DIR)

read_db $::env(FHT_PARTITION_ODB)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# A session holds one corner. With several loaded, write_timing_model gives the
# fast view the slow clock-to-output.
foreach library $::env(FHT_LIB_FILES) {
  read_liberty $library
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A partition with its tree counts the port budgets from the mean clock
# arrival at its registers. Views of a database before detailed routing let
# the top start early, with placement parasitics, and are replaced by those
# of the routed database before the top's final stage.
set routed [expr {$::env(FHT_PARTITION_SPEF) ne ""}]
set ::clock_tree_built [expr {$routed || $::env(FHT_PARTITION_TREE) eq "1"}]

# write_timing_model adds the clock port's driving cell to every arc, so
# set_driving_cell is ignored while the partition constraints are read. The
# top supplies the real drivers.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FHT_PARTITION_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$routed} {
  read_spef $::env(FHT_PARTITION_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Names are taken again here, since the partition SDC sets global variables
# of its own (partition, clock_name).
set partition $::env(FHT_PARTITION)
set corner    $::env(FHT_CORNER)
set views     $::env(FHT_VIEWS_DIR)

# The arcs carry the partition's own insertion delay, and the top adds the
# source latency of its own tree.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${partition}_$corner -cell_name $partition $views/${partition}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$partition.lef
}

puts "partition_views: $partition $corner from $::env(FHT_PARTITION_ODB) (routed $routed)"
