# ==============================================================================
# check_constraints.tcl
# Fails on unmatched constraints or unconstrained endpoints
# ==============================================================================

# Run from the project root: FHT_LEVEL, FHT_MODE and FHT_ODB name what to check.
set level $::env(FHT_LEVEL)
set mode  $::env(FHT_MODE)

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------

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

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every "not found" warning while the SDC is read is an object that a
# constraint meant to match and missed.
set unmatched 0
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} { incr ::unmatched }
  ::sta::sta_warn_plain $id $message
}
read_sdc constraints/$level/$mode.sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops]

if {$unmatched > 0 || !$clean} {
  utl::error FLW 3 "check_constraints: $level $mode has $unmatched unmatched names, check_setup clean $clean"
}
puts "check_constraints: $level $mode clean"
