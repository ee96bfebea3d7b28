# ==============================================================================
# pre_global_route.tcl
# Hook of the top before global routing
# ==============================================================================

# The hold delay cells, as at every level (hold_cells.tcl)
source $::env(FHT_FLOW_DIR)/hold_cells.tcl

# Legalization reach in the global route stage
# The stage's repair_design buffers long nets along their global routes.
# A scan input from the west edge to lane 3 crosses the statistics partition,
# whose north margin has no rows (floorplan.tcl), and a buffer that
# repair_design put on its route at the partition's north edge lay 41 um
# above the band and 90 um from either side: detailed_placement's default
# reach of 500 sites and 100 rows (27 um) found no site, and the stage
# stopped with DPL-0036 (R13, wire9371 on dft_scan_in[60]). In this stage
# detailed_placement reaches 100 um across and 60 um up and down, as far as
# the band from any point over the partition. A call that names its own
# reach keeps it.
if { [info commands ::fht_detailed_placement_dpl] eq "" } {
  rename ::detailed_placement ::fht_detailed_placement_dpl
  proc ::detailed_placement { args } {
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement {100 60}
    }
    ::fht_detailed_placement_dpl {*}$args
  }
}
