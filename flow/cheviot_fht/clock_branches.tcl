# ==============================================================================
# clock_branches.tcl
# Partition clock branches balanced against the register tree
# ==============================================================================

# The port budgets count from the mean clock arrival at the top's registers,
# and a partition's view adds its own insertion delay behind its clock pin.
# Each partition pin therefore gets a branch of its own that arrives that
# insertion delay ahead of the register mean, at the slow corner, and each
# register tap gets a branch that brings its registers to that mean. All
# branches start at one trunk buffer in the band, below the statistics clock
# pin, and delay buffers at the head of each branch make up the difference.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------

set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} { continue }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    utl::error FLW 50 "clock_branches: [$inst getName] has no clk pin"
  }
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 51 "clock_branches: [$inst getName]/clk is still on the tree"
  }
  lappend partition_pins $pin
}
if {[llength $partition_pins] != 5} {
  utl::error FLW 52 "clock_branches: [llength $partition_pins] partition clock pins, 5 expected"
}

# Insertion delay of each partition's slow view, the mean of the rising and
# falling max_clock_tree_path values
proc view_insertion {master_name} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master_name}_slow.lib"} { continue }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "timing_type : max_clock_tree_path;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)\s*;\s*\}\s*\S+\s*\(\S+\)\s*\{\s*values\("([0-9.]+)"\)} \
          $text -> rise fall]} {
      utl::error FLW 53 "clock_branches: $file has no max_clock_tree_path"
    }
    return [expr {($rise + $fall) / 2.0}]
  }
  utl::error FLW 54 "clock_branches: no slow view of $master_name in SLOW_LIB_FILES"
}

# ------------------------------------------------------------------------------
# Cells and nets
# ------------------------------------------------------------------------------

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set ::delay_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ::clock_branch_cells 0

proc new_buffer {master prefix x y} {
  set block [ord::get_db_block]
  set index $::clock_branch_cells
  incr ::clock_branch_cells
  set inst [odb::dbInst_create $block $master "clkbuf_${prefix}_$index"]
  set net [odb::dbNet_create $block "clknet_${prefix}_$index"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer in front of the given loads of a net; returns the new net.
proc insert_delay {master prefix net loads x y} {
  set inst [new_buffer $master $prefix $x $y]
  set output [[$inst findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $net
  return $output
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The clock port stands on the north edge beside the statistics partition,
# and the trunk buffer straight below it at the top of the band.
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]

# The tree stage repairs the long wires from the port to the taps with
# buffers of its own. The branches below replace them.
set taps {}
set spare {}
set front [list $port_net]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} { continue }
      set inst [$pin getInst]
      if {[string match clkbuf_tap_* [$inst getName]]} {
        lappend taps $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend spare $inst
        lappend next [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 55 "clock_branches: [$inst getName] stands between the clk port and the taps"
      }
    }
  }
  set front $next
}
foreach inst $spare {
  set net [[$inst findITerm Y] getNet]
  foreach pin [$net getITerms] { $pin disconnect }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach tap $taps {
  [$tap findITerm A] disconnect
}
if {[llength $taps] == 0} {
  utl::error FLW 59 "clock_branches: no tap buffer under the clk net"
}
puts "clock_branches: [llength $taps] taps, [llength $spare] wire buffers of the tree stage removed"

foreach pin $partition_pins {
  if {[[[$pin getInst] getMaster] getName] eq "fht_stats"} {
    lassign [pin_centre $pin] stats_x stats_y
  } else {
    lassign [pin_centre $pin] lane_x lane_y
  }
}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set trunk_y  [expr {$stats_y - 2.0}]
set branch_y [expr {($lane_y + $stats_y) / 2.0}]

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set trunk [new_buffer $trunk_master trunk $trunk_x $trunk_y]
[$trunk findITerm A] connect $port_net
set trunk_net [[$trunk findITerm Y] getNet]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# Each branch has a head buffer beside the trunk, where its delay buffers
# go, then repeaters at most 120 um apart along the middle of the band and
# up or down to its end. A partition branch ends in a buffer beside the pin;
# a tap branch ends in the tap itself.
set repeater_step 120.0

proc branch_points {from_x from_y to_x to_y y_route step} {
  set legs [list [list $from_x $from_y $from_x $y_route] [list $from_x $y_route $to_x $y_route] \
    [list $to_x $y_route $to_x $to_y]]
  set length 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set hops [expr {max(1, int(ceil($length / $step)))}]
  set points {}
  for {set hop 1} {$hop < $hops} {incr hop} {
    set remaining [expr {$length * $hop / double($hops)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $leg_length} {
        set fraction [expr {$leg_length > 0 ? $remaining / $leg_length : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        break
      }
      set remaining [expr {$remaining - $leg_length}]
    }
  }
  return $points
}

# Sinks of a tap: register clock pins reached through the tree's buffers
proc tree_sinks {net} {
  set front [list $net]
  set sinks {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} { continue }
        set inst [$pin getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } else {
          lappend sinks [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"]
        }
      }
    }
    set front $next
  }
  return $sinks
}

set branches {}
foreach end [concat $partition_pins [lmap tap $taps { $tap findITerm A }]] {
  set inst [$end getInst]
  set name [$inst getName]
  lassign [pin_centre $end] end_x end_y
  set head [new_buffer $repeater_master branch $trunk_x [expr {$trunk_y - 1.0}]]
  [$head findITerm A] connect $trunk_net
  set net [[$head findITerm Y] getNet]
  set points [branch_points $trunk_x $trunk_y $end_x $end_y $branch_y $repeater_step]
  set partition [[$inst getMaster] isBlock]
  if {$partition} {
    set side [expr {$end_y < $branch_y ? 1.5 : -1.5}]
    lappend points [list $end_x [expr {$end_y + $side}]]
  }
  foreach point $points {
    lassign $point x y
    set repeater [new_buffer $repeater_master branch $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $end connect $net
  if {$partition} {
    set master_name [[$inst getMaster] getName]
    set offset [expr {$master_name eq "fht_lane" ? $::env(FHT_LANE_CLOCK_OFFSET) : 0.0}]
    set branch [dict create end $end head [$head findITerm A] offset $offset \
      insertion [view_insertion $master_name] pins [list [sta::find_pin $name/clk]]]
  } else {
    set branch [dict create end $end head [$head findITerm A] insertion 0.0 offset 0.0 \
      pins [tree_sinks [[$inst findITerm Y] getNet]]]
  }
  dict set branches $name $branch
  puts [format "clock_branches: %s at (%.1f, %.1f) through %d buffers, %d sinks" $name $end_x $end_y \
    [expr {[llength $points] + 1}] [llength [dict get $branch pins]]]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrivals without derate at the slow corner, which the session's
# worst arrival gives.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FHT_SDC)]
set_propagated_clock [all_clocks]
unset_timing_derate

# The active edge is read from the sink's own check or clock-to-output arc.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set path [sta::vertex_worst_arrival_path_rf $vertex $active max]
  if {$path eq "NULL"} {
    utl::error FLW 56 "clock_branches: no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

# Mean arrival of a branch's sinks plus the partition's insertion delay
proc branch_arrival {branch} {
  set sum 0.0
  foreach pin [dict get $branch pins] {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength [dict get $branch pins]] + [dict get $branch insertion]}]
}

estimate_parasitics -placement
sta::find_timing_cmd 1
set target 0.0
set register_sum 0.0
set register_count 0
dict for {name branch} $branches {
  set arrival [branch_arrival $branch]
  dict set branches $name arrival $arrival
  puts [format "clock_branches: %s at %.1f ps" $name $arrival]
  set target [expr {max($target, $arrival - [dict get $branch offset])}]
}
puts [format "clock_branches: target %.1f ps, lanes %.1f ps later" $target $::env(FHT_LANE_CLOCK_OFFSET)]

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------

# Delay buffers go at the head of a branch. The first one measures a step,
# most of the rest follows at once, and single buffers are then added or
# taken off until the branch is within half a step of the target.
proc add_delays {branch count x y} {
  set head [dict get $branch head]
  for {set index 0} {$index < $count} {incr index} {
    insert_delay $::delay_master delay [$head getNet] [list $head] $x $y
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  return [branch_arrival $branch]
}

proc remove_delay {branch} {
  set head [dict get $branch head]
  set driver [[$head getNet] getFirstOutput]
  set inst [$driver getInst]
  if {![string match clkbuf_delay_* [$inst getName]]} {
    utl::error FLW 60 "clock_branches: no delay buffer ahead of [[$head getInst] getName]"
  }
  set input [[$inst findITerm A] getNet]
  set output [$head getNet]
  $head disconnect
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $head connect $input
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  return [branch_arrival $branch]
}

set delay_x $trunk_x
set delay_y [expr {$trunk_y - 1.5}]
foreach {name branch} $branches {
  set arrival [dict get $branch arrival]
  set goal [expr {$target + [dict get $branch offset]}]
  set delays 0
  set step 0.0
  if {$goal - $arrival > 5.0} {
    set before $arrival
    set arrival [add_delays $branch 1 $delay_x $delay_y]
    set step [expr {$arrival - $before}]
    set delays 1
    if {$step <= 1.0} {
      utl::error FLW 58 "clock_branches: a delay buffer moved $name by $step ps"
    }
    for {set round 0} {$round < 4 && $goal - $arrival > $step} {incr round} {
      set bulk [expr {max(1, int(0.8 * ($goal - $arrival) / $step))}]
      set before $arrival
      set arrival [add_delays $branch $bulk $delay_x $delay_y]
      incr delays $bulk
      set step [expr {($arrival - $before) / $bulk}]
    }
    while {$goal - $arrival > $step / 2.0 && $delays < 80} {
      set arrival [add_delays $branch 1 $delay_x $delay_y]
      incr delays
    }
    while {$arrival - $goal > $step / 2.0 && $delays > 0} {
      set arrival [remove_delay $branch]
      incr delays -1
    }
  }
  puts [format "clock_branches: %s at %.1f ps after %d delay buffers (%.1f ps each)" $name $arrival $delays $step]
}

# The new cells are legalized with the rest in the stage's detailed placement.
