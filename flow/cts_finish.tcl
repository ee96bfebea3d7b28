# ==============================================================================
# cts_finish.tcl
# Macro clock pins, port budgets and timing repair after CTS
# ==============================================================================

set block [ord::get_db_block]

# Partition clock branches, at the top only
if {[info exists ::env(FHT_CLOCK_BRANCHES_TCL)]} {
  source $::env(FHT_CLOCK_BRANCHES_TCL)
}

# ------------------------------------------------------------------------------
# Register leaf nets
# ------------------------------------------------------------------------------

# Leaf nets of the ungated tree: reached from the clock port through
# buffers and inverters only, and driving register clock pins.
set root [[$block findBTerm clk] getNet]
set front [list $root]
set leaves {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { continue }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  set front $next
}
if {[llength $leaves] == 0} {
  utl::error FLW 21 "cts_finish: no register leaf net under clk"
}

proc leaf_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# A macro clock pin loads 25 fF, as much as fifty register pins, so each macro
# gets a leaf buffer of its own. It hangs on the net that feeds the nearest
# register leaf buffer, so it sits at the same depth of the tree.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macros {}
foreach record $::fht_macro_clock_pins {
  lassign $record inst_name pin_name
  dict lappend macros $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best "NULL"
  set best_distance 1e18
  foreach net $leaves {
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} { continue }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
  set macro_net [odb::dbNet_create $block "clknet_macro_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $macro_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_finish: %s (%s) on %s beside %s (%.1f um)" $inst_name $pin_names \
    [$macro_net getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}

# Leaf buffers of the tree builder's H-tree stand at the tree's branch
# points, which can lie far from the registers that the leaf serves. At the
# top one BUFx16f stood 47 um east of its 16 time-of-day trunk registers and
# gave them 75.6 ps of clock slew at TT against the 60 ps limit (R07). Where
# FHT_LEAF_RECENTRE_UM is set, a leaf buffer further than that from the
# centre of its registers moves to that centre: its input wire from the
# stronger branch buffer grows by as much as its output wire shrinks.
if {[info exists ::env(FHT_LEAF_RECENTRE_UM)]} {
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(FHT_LEAF_RECENTRE_UM) * $units}]
  set recentred 0
  foreach net $leaves {
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![regexp {^clkbuf_\d+_\d+_} [$driver getName]]} { continue }
    set sx 0
    set sy 0
    set sinks 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { continue }
      set box [[$pin getInst] getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
    if {$sinks == 0} { continue }
    set cx [expr {$sx / $sinks}]
    set cy [expr {$sy / $sinks}]
    set box [$driver getBBox]
    set dx [expr {($cx - ([$box xMin] + [$box xMax]) / 2)}]
    set dy [expr {($cy - ([$box yMin] + [$box yMax]) / 2)}]
    if {abs($dx) + abs($dy) <= $limit} { continue }
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $driver setPlacementStatus PLACED
    puts [format "cts_finish: leaf buffer %s moves %.1f um to the centre of its %d sinks" \
      [$driver getName] [expr {(abs($dx) + abs($dy)) / double($units)}] $sinks]
    incr recentred
  }
  puts "cts_finish: $recentred leaf buffers moved to their sinks"
}

# The new buffers are legalized next to their macros.
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The SDC shares variables with its own procs, so it is read at global level,
# where the flow read it first.
set ::clock_tree_built 1
uplevel #0 [list source $::env(FHT_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Paths before repair
# ------------------------------------------------------------------------------

set paths [file join $::env(REPORTS_DIR) 4_cts_before_repair.rpt]
report_clock_skew > $paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $paths

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The scan nets are new since placement's repair, and a hop across a macro
# leaves a flop driving a long wire. Hold repair uses the hold delay cells
# (hold_cells.tcl).
source $::env(FHT_FLOW_DIR)/hold_cells.tcl
repair_design_helper
if {[info exists ::env(FHT_MAX_BUFFER_PERCENT)]} {
  repair_timing_helper -max_buffer_percent $::env(FHT_MAX_BUFFER_PERCENT)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
