# ==============================================================================
# partition_pin_drive.tcl
# Drive strength at the partition input pins, for the top's ECO
# ==============================================================================

# The partitions' constraints assume a BUFx4_ASAP7_75t_R at every input pin,
# and their views time each input at an ideal edge. A weaker top cell on a
# pin brings a slower edge to the partition's first cell than the partition
# was closed with, which only flat timing sees: in R09 a BUFx2 hold cell on
# u_lane0/tx_tready gave a 176 ps edge at the lane's input buffer (flat
# setup -30.9 ps, against +8.2 ps on the view), and a BUFx3 on
# u_lane3/cfg_addr[4] a 219 ps edge at the lane's first cell (-0.0 ps,
# against +99.0 ps). In a trial in the flat session a BUFx4f in place of the
# first gained 21.3 ps, and a BUFx4f in place of the second 13.6 ps.
#
# Each partition input pin whose worst setup slack on the views is under
# slack_limit (ps), and whose top driver is a buffer, delay cell or inverter
# weaker than the assumed cell, is a candidate. Its driver is resized only
# where its edge at the pin is more than edge_limit (ps) slower, at the slow
# corner, than a BUFx4f's (an INVx4's for an inverter) in its place would
# be, or where its edge is over edge_max (ps) and a BUFx4f's would be
# faster. The second limit is the slowest edge that the lane's own
# sign-off gives any of its inputs (tx_tready, 74.5 ps at SS with the
# BUFx4 of its constraints); the BUFx3 on u_lane3/cfg_addr[4] drove a
# 134 ps edge there, within 20 ps of a BUFx4f's on the views, and a BUFx4f
# gained 13.6 ps in the flat trial. A weak driver on a short
# net gives nearly the same edge, and there a larger cell only loads the
# cell before it. A first version sized every candidate to BUFx4 and made
# three classes worse in flat timing (R10's first top round): on lane 0's
# receive inputs the BUFx4 loaded the HB4xp67 hold cells ahead of it
# (rx0_tdata[17], -7.7 to -17.2 ps), and on the configuration address the
# BUFx4 with its 130 ps input edge was 18 ps slower than the BUFx3 it
# replaced (-0.0 to -11.0 ps), while the flat trial had measured BUFx4f.
# Buffers and delay cells go to BUFx4f, then BUFx6f, inverters to INVx4,
# then INVx6, in the driver's threshold-voltage flavour. A size stays only
# if the worst hold slack through the driver's output stays at hold_margin
# (or at its value before, where that was lower) and its setup slack at
# setup_margin (or its value before); otherwise the next size is tried, and
# the driver keeps its cell if none serves. The slack limit covers the
# largest difference between view and flat setup slack that R09's boundary
# table shows (102.7 ps).

proc fht_partition_pin_drive {slack_limit edge_limit edge_max hold_margin setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set weak_buffers {BUFx2 BUFx3 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set weak_inverters {INVx1 INVx2 INVx3}
  set resized {}
  set kept 0
  set pins 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach term [$inst getITerms] {
      if { ![$term isInputSignal] || [$term getNet] eq "NULL" } {
        continue
      }
      set net [$term getNet]
      set driver "NULL"
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
        continue
      }
      set driver_inst [$driver getInst]
      set master_name [[$driver_inst getMaster] getName]
      if { ![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name - family flavour] } {
        continue
      }
      if { $family in $weak_buffers } {
        set candidates [list BUFx4f_ASAP7_75t_$flavour BUFx6f_ASAP7_75t_$flavour]
      } elseif { $family in $weak_inverters } {
        set candidates [list INVx4_ASAP7_75t_$flavour INVx6_ASAP7_75t_$flavour]
      } else {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
      if { $pin eq "" || $pin eq "NULL" } {
        error "partition_pin_drive: no pin [$inst getName]/[[$term getMTerm] getName]"
      }
      set setup_pin [fht_pin_drive_slack $pin max]
      if { $setup_pin >= $slack_limit } {
        continue
      }
      set output [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]
      # The edge at the pin with the present driver and with the first
      # candidate (BUFx4f, or INVx4 for an inverter)
      set edge_before [fht_pin_drive_edge $pin]
      replace_cell [sta::find_instance [$driver_inst getName]] [lindex $candidates 0]
      set edge_reference [fht_pin_drive_edge $pin]
      replace_cell [sta::find_instance [$driver_inst getName]] $master_name
      if { $edge_before - $edge_reference <= $edge_limit &&
           ($edge_before <= $edge_max || $edge_reference >= $edge_before) } {
        continue
      }
      incr pins
      set setup_before [fht_pin_drive_slack $output max]
      set hold_before [fht_pin_drive_slack $output min]
      set placed ""
      foreach candidate $candidates {
        if { [$db findMaster $candidate] eq "NULL" } {
          error "partition_pin_drive: no cell $candidate"
        }
        replace_cell [sta::find_instance [$driver_inst getName]] $candidate
        set setup_after [fht_pin_drive_slack $output max]
        set hold_after [fht_pin_drive_slack $output min]
        if { $hold_after >= min($hold_before, $hold_margin) &&
             $setup_after >= min($setup_before, $setup_margin) } {
          set placed $candidate
          break
        }
      }
      if { $placed eq "" } {
        replace_cell [sta::find_instance [$driver_inst getName]] $master_name
        puts [format "partition_pin_drive: %s keeps %s at %s (setup %.2f ps, hold %.2f ps before)" \
          [$driver_inst getName] $master_name [get_full_name $pin] $setup_before $hold_before]
        incr kept
        continue
      }
      puts [format "partition_pin_drive: %s %s -> %s at %s (pin setup %.2f ps, edge %.1f ps against %.1f ps; driver setup %.2f -> %.2f ps, hold %.2f -> %.2f ps)" \
        [$driver_inst getName] $master_name $placed [get_full_name $pin] $setup_pin \
        $edge_before $edge_reference $setup_before $setup_after $hold_before $hold_after]
      lappend resized $driver_inst
    }
  }
  puts "partition_pin_drive: $pins pins under $slack_limit ps whose weak driver's edge is over $edge_limit ps slower than a BUFx4f's or INVx4's, or over $edge_max ps, [llength $resized] drivers resized, $kept kept"
  return $resized
}

# Worst slack (ps) of the paths through a pin, at every loaded corner
proc fht_pin_drive_slack {pin delay} {
  set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Slowest transition (ps) at a pin over the loaded corners
proc fht_pin_drive_edge {pin} {
  set edge [get_property $pin slew_max]
  if { ![string is double -strict $edge] || $edge < 0 } {
    error "partition_pin_drive: no transition at [get_full_name $pin] ($edge)"
  }
  return $edge
}
