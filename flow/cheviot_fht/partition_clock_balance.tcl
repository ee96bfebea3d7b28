# ==============================================================================
# partition_clock_balance.tcl
# Partition clock pins centred on their boundary timing
# ==============================================================================

# clock_branches.tcl balances each partition branch at the slow corner on
# placement estimates. On the routed top of R08 the four lane clock pins
# stood 80 ps apart at the slow corner (u_lane0 364.8 ps, u_lane1 324.6,
# u_lane2 332.5, u_lane3 284.1; at the fast corner 232.0, 181.6, 174.4 and
# 159.5). The earliest lane missed setup on its inputs (tx3_tready -6.7 ps
# in the sign-off, configuration address -62.4 ps in flat timing) with
# 60 ps of hold to spare, while the latest held 2.9 ps of hold.
#
# Bringing every lane up to the latest one's arrival put all of them at that
# hold margin: the first ECO attempt of R09 then needed hold cells on 40 MAC
# receive inputs. Each partition pin is therefore moved on its own: delay
# buffers go at the head of its branch while the worst setup slack of the
# partition's boundary paths (slow corner) stays under its worst hold slack
# (fast corner) plus the bias, and each one stays only if it raises the
# setup slack and leaves the hold slack at the hold margin or more. The bias
# is the part of the setup slack that flat timing takes away beyond the
# hold slack (R08: about 25 ps of setup and 9 ps of hold on the MAC inputs).
# A delay buffer is never taken away, so a later round leaves a centred pin
# as it is.

# Worst slack (ps) of the boundary paths of one partition instance
proc fht_boundary_slack {inst kind} {
  set name [$inst getName]
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "clk"} {
      lappend inputs [sta::find_pin "$name/[[$term getMTerm] getName]"]
    }
  }
  # A path end lives only until the next search, so each slack is read at once.
  set worst 1e6
  foreach path [find_timing_paths -to $inputs -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -from [sta::find_pin $name/clk] -path_delay $kind -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The branch head: the first clkbuf_branch_* cell of the branch, whose input
# comes from a delay buffer or the trunk
proc fht_partition_branch_head {inst} {
  set term [$inst findITerm clk]
  set head "NULL"
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      error "partition_clock_balance: [$inst getName]/clk: no driver found upstream"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "partition_clock_balance: net [$net getName] ahead of [$inst getName]/clk has no driver"
    }
    set cell [$driver getInst]
    if {![string match clkbuf_branch_* [$cell getName]]} {
      break
    }
    set head $cell
    set term [$cell findITerm A]
  }
  if {$head eq "NULL"} {
    error "partition_clock_balance: [$inst getName]/clk is not driven by a clock branch"
  }
  return $head
}

proc fht_balance_partition_clocks {bias hold_margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set new_insts {}
  set new_nets {}
  set index 0
  sta::find_timing_cmd 1

  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] || [string match fake* [$cell getName]]} { continue }
    set name [$inst getName]
    set head_input [[fht_partition_branch_head $inst] findITerm A]
    lassign [[fht_partition_branch_head $inst] getLocation] x y
    set setup [fht_boundary_slack $inst max]
    set hold [fht_boundary_slack $inst min]
    puts [format "partition_clock_balance: %s setup %.1f ps, hold %.1f ps" $name $setup $hold]

    set count 0
    while {$setup < $hold + $bias && $count < 8} {
      set net [$head_input getNet]
      set buffer [odb::dbInst_create $block $master eco_clkbuf_delay_$index]
      set output [odb::dbNet_create $block eco_clknet_delay_$index]
      incr index
      $output setSigType CLOCK
      $head_input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $head_input connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      set new_setup [fht_boundary_slack $inst max]
      set new_hold [fht_boundary_slack $inst min]
      if {$new_setup <= $setup || $new_hold < $hold_margin} {
        puts [format "partition_clock_balance: %s not moved further, setup %.1f ps and hold %.1f ps with one more delay buffer" \
          $name $new_setup $new_hold]
        $head_input disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $head_input connect $net
        break
      }
      lappend new_insts $buffer
      lappend new_nets $net $output
      set setup $new_setup
      set hold $new_hold
      incr count
      puts [format "partition_clock_balance: %s delay buffer %d, setup %.1f ps, hold %.1f ps" $name $count $setup $hold]
    }
  }
  return [list $new_insts $new_nets]
}
