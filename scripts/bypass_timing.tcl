# ==============================================================================
# bypass_timing.tcl
# Scan capture timing through the memory scan bypass
# ==============================================================================

# The memory wrappers feed each read register from their own write-data
# register while dft_test_mode is high. That capture path must be timed for
# setup and hold in some mode. FHT_LEVEL, FHT_MODE and FHT_ODB name the
# database and mode; the script fails if no such path is timed.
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

# Bypass sources and read registers of every wrapper
set sources   [get_cells -quiet {*.func_wdata_q*}]
set registers [get_pins -quiet {*.func_rdata*/D}]
if {[llength $sources] == 0 || [llength $registers] == 0} {
  utl::error FLW 11 "bypass_timing: no wrapper registers found in $level"
}

set failures 0
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -from $sources -to $registers -group_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "bypass_timing: $level $mode $delay: no timed path from a write-data register to a read register"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "bypass_timing: %s %s %s: worst slack %.1f ps at %s" $level $mode $delay $slack \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failures
  }
}
if {$failures > 0} {
  utl::error FLW 12 "bypass_timing: $level $mode has $failures failures"
}
puts "bypass_timing: $level $mode PASS"
