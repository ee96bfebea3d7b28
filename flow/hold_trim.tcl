# ==============================================================================
# hold_trim.tcl
# Smaller hold delay cells where setup is short and hold has room, for the ECO
# ==============================================================================

# Hold repair and the port-branch step only ever add delay, and a later round
# that moves a clock leaves the earlier rounds' cells in place. On R09's top
# the branch of rx0_tdata[17] held two HB4xp67 cells with 44.7 ps of hold
# at FF on the views (50.4 ps flat) while flat timing missed its setup at SS
# by 7.7 ps (+32.6 ps on the views). Each top-level HB*xp67 cell whose worst
# setup slack through its output is under setup_limit (ps), and whose worst
# hold slack there is over hold_margin, is replaced by the next smaller
# delay cell (HB4xp67, HB3xp67, HB2xp67, HB1xp67, then BUFx2) as long as the
# hold slack stays at hold_margin or more and the setup slack rises; the
# smallest cell that meets both stays. The setup limit covers the largest
# difference between view and flat setup slack on the MAC receive inputs
# (43.1 ps in R09's boundary table).

proc fht_trim_hold_cells {setup_limit hold_margin} {
  set block [ord::get_db_block]
  set ladder {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
  set trimmed {}
  set looked 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(HB[1-4]xp67)_ASAP7_75t_(\w+)$} $master_name - family flavour] } {
      continue
    }
    set output [sta::find_pin "[$inst getName]/Y"]
    if { $output eq "" || $output eq "NULL" } {
      error "hold_trim: no output pin on [$inst getName]"
    }
    set setup_before [fht_hold_trim_slack $output max]
    if { $setup_before >= $setup_limit } {
      continue
    }
    set hold_before [fht_hold_trim_slack $output min]
    if { $hold_before <= $hold_margin } {
      continue
    }
    incr looked
    set best ""
    set best_setup $setup_before
    set best_hold $hold_before
    set sta_inst [sta::find_instance [$inst getName]]
    foreach family_next [lrange $ladder [expr { [lsearch -exact $ladder $family] + 1 }] end] {
      set candidate ${family_next}_ASAP7_75t_$flavour
      if { [[ord::get_db] findMaster $candidate] eq "NULL" } {
        error "hold_trim: no cell $candidate"
      }
      replace_cell $sta_inst $candidate
      set setup_after [fht_hold_trim_slack $output max]
      set hold_after [fht_hold_trim_slack $output min]
      if { $hold_after < $hold_margin || $setup_after <= $best_setup } {
        break
      }
      set best $candidate
      set best_setup $setup_after
      set best_hold $hold_after
    }
    replace_cell $sta_inst [expr { $best eq "" ? $master_name : $best }]
    if { $best eq "" } {
      continue
    }
    puts [format "hold_trim: %s %s -> %s (setup %.2f -> %.2f ps, hold %.2f -> %.2f ps)" \
      [$inst getName] $master_name $best $setup_before $best_setup $hold_before $best_hold]
    lappend trimmed $inst
  }
  puts "hold_trim: $looked delay cells under $setup_limit ps of setup with hold over $hold_margin ps, [llength $trimmed] made smaller"
  return $trimmed
}

# Worst slack (ps) of the paths through a pin, at every loaded corner
proc fht_hold_trim_slack {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}
