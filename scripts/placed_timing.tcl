# ==============================================================================
# placed_timing.tcl
# Slow-corner timing of a placed database in one mode
# ==============================================================================

# FHT_LEVEL, FHT_MODE and FHT_ODB name the database and mode. Placement
# parasitics and ideal clocks, as the run table records them.
set level $::env(FHT_LEVEL)
set mode  $::env(FHT_MODE)

# Slow-corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_220122.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set config [read [open flow/$level/config.mk]]
regexp -line {^FHT_MACROS\s*=\s*(.*)$} $config -> macros
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(FHT_ODB)
read_sdc constraints/$level/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary and the worst paths
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set endpoints [sta::endpoint_violation_count max]
puts "failing setup endpoints: $endpoints"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -format end
report_checks -path_delay max -digits 1
