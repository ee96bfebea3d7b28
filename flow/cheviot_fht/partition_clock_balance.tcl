# ==============================================================================
# partition_clock_balance.tcl
# Equal clock pin arrivals for copies of one partition, on the routed top
# ==============================================================================

# clock_branches.tcl balances each partition branch at the slow corner on
# placement estimates. On the routed top of R08 the four lane clock pins
# stood 80 ps apart at the slow corner (u_lane0 364.8 ps, u_lane1 324.6,
# u_lane2 332.5, u_lane3 284.1; at the fast corner 232.0, 181.6, 174.4 and
# 159.5), although the lanes are one partition with one set of port budgets.
# The earliest lane then missed setup on its MAC inputs (tx3_tready -6.7 ps
# in the sign-off, configuration address -62.4 ps in flat timing) while the
# latest one held the least hold margin (tx0_tready +2.9 ps at FF).
#
# fht_balance_partition_clocks takes every partition master with more than
# one instance and brings each instance's clock pin up to the latest one's
# arrival at the loaded corners' worst late arrival (the slow corner), within
# half a delay step: BUFx4f delay buffers go at the head of the pin's branch,
# behind the delay buffers that clock_branches.tcl put there. It never takes
# delay away, so a later ECO round adds nothing to a balanced top. It
# returns the new cells and the nets that changed.

proc fht_partition_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "partition_clock_balance: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

# The branch head: the first clkbuf_branch_* cell of the branch, whose input
# comes from a delay buffer or the trunk.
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

proc fht_balance_partition_clocks {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set copies {}
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] || [string match fake* [$cell getName]]} { continue }
    dict lappend copies [$cell getName] $inst
  }

  set new_insts {}
  set new_nets {}
  set index 0
  sta::find_timing_cmd 1
  dict for {name insts} $copies {
    if {[llength $insts] < 2} { continue }
    set target 0.0
    foreach inst $insts {
      set arrival([$inst getName]) [fht_partition_clock_arrival [sta::find_pin [$inst getName]/clk]]
      set target [expr {max($target, $arrival([$inst getName]))}]
    }
    foreach inst $insts {
      set iname [$inst getName]
      set pin [sta::find_pin $iname/clk]
      set head [fht_partition_branch_head $inst]
      set head_input [$head findITerm A]
      lassign [$head getLocation] x y
      set before $arrival($iname)
      set step 0.0
      set count 0
      while {$target - $arrival($iname) > max(5.0, $step / 2.0)} {
        if {$count >= 12} {
          error [format "partition_clock_balance: %s/clk at %.1f ps after %d delay buffers, target %.1f ps" \
            $iname $arrival($iname) $count $target]
        }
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
        lappend new_insts $buffer
        lappend new_nets $net $output
        incr count
        sta::find_timing_cmd 1
        set last $arrival($iname)
        set arrival($iname) [fht_partition_clock_arrival $pin]
        set step [expr {$arrival($iname) - $last}]
        if {$step <= 1.0} {
          error [format "partition_clock_balance: a delay buffer moved %s/clk by %.1f ps" $iname $step]
        }
      }
      puts [format "partition_clock_balance: %s/clk %.1f ps to %.1f ps with %d delay buffers (latest copy of %s %.1f ps)" \
        $iname $before $arrival($iname) $count $name $target]
    }
  }
  return [list $new_insts $new_nets]
}
