# ==============================================================================
# tod_bypass.tcl
# Time-of-day port registers fed straight from their port buffers
# ==============================================================================

# Timing-driven global placement buffers each time-of-day input towards
# where its port register first stood, in the band, before
# place_tod_register.tcl moves the register to the pin at the channel foot.
# The buffers stayed in the band, so that each input ran about 160 um up and
# back (tod_time[68]: 346 ps through four buffers, setup -68.4 ps at SS on
# 69 registers in R08). fht_tod_bypass connects each such register's D to
# the output of its port's first cell and removes the cells between, which
# drive nothing else. It returns the nets that it changed.
proc fht_tod_bypass {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set changed {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_tod\.tod_pin_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set port [$block findBTerm "tod_time\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 44 "tod_bypass: no net on port tod_time\[$bit\]"
    }
    # The port's one load: its input buffer, or a hold cell ahead of it
    set port_loads [[$port getNet] getITerms]
    if {[llength $port_loads] != 1 || [[lindex $port_loads 0] getInst] eq $inst} {
      utl::warn FLW 45 "tod_bypass: tod_time\[$bit\] does not feed one cell ahead of its register, so it stays"
      continue
    }
    set target [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    set d_pin [$inst findITerm D]
    set net [$d_pin getNet]
    if {$net eq $target} {
      continue
    }
    # Single-load buffers and hold cells from the D net back to the target
    set chain {}
    set far 0
    lassign [$inst getLocation] rx ry
    while {$net ne $target} {
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$driver eq "NULL" || $loads != 1 ||
          ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 46 "tod_bypass: [$inst getName] is fed through [$net getName], which is not a single-load buffer net, so it stays"
        set chain {}
        break
      }
      set cell [$driver getInst]
      lassign [$cell getLocation] cx cy
      if {abs($cx - $rx) + abs($cy - $ry) > 20 * $units} {
        set far 1
      }
      lappend chain $cell
      set net [[$cell findITerm A] getNet]
    }
    # Only a chain that leaves the register's neighbourhood is removed; the
    # hold repair that follows puts hold cells back beside the register.
    if {[llength $chain] == 0 || !$far} {
      continue
    }
    $d_pin disconnect
    $d_pin connect $target
    foreach cell $chain {
      set out [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
    lappend changed $target
  }
  utl::info FLW 47 "tod_bypass: [llength $changed] time-of-day registers fed from their port buffers, $removed cells removed"
  return $changed
}
