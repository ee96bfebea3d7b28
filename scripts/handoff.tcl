# ==============================================================================
# handoff.tcl
# Hand-off constraints and block views of one level
# ==============================================================================

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# One level and one task per session, from the project root: sdc for one
# mode's constraints, views for the block's Liberty at one corner.
set level $::env(FHT_HANDOFF_LEVEL)
set task  $::env(FHT_HANDOFF_TASK)
set mode  $::env(FHT_HANDOFF_MODE)
set out   $::env(FHT_HANDOFF_OUT)
set spef  $::env(FHT_HANDOFF_SPEF)

read_db $::env(FHT_HANDOFF_ODB)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

foreach library $::env(FHT_LIB_FILES) {
  read_liberty $library
}

set unbound {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [sta::find_liberty_cell $name] eq "NULL"} {
    lappend unbound $name
  }
}
if {[llength $unbound] > 0} {
  utl::error FLW 90 "handoff: no library holds [lsort -unique $unbound]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {$task eq "sdc"} {
  # The parasitics go first, so that the port budgets take as reference the
  # register nearest the routed mean arrival. This session only writes the
  # constraints, so the port-load hazard of a later read_spef does not arise.
  read_spef $spef
  read_sdc constraints/$level/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out
  puts "handoff: $level $mode constraints written"
  exit 0
}

# write_timing_model adds the clock port's driving cell to every arc, so the
# drivers are kept aside while the views are written, as for the partition
# views, and set again for the insertion delay below.
set drivers {}
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} { lappend ::drivers $args }
read_sdc constraints/$level/$mode.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

read_spef $spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Block views
# ------------------------------------------------------------------------------

set corner $::env(FHT_HANDOFF_CORNER)

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# The abstract's obstructions end at the core's east edge (R08: x 683.046
# on a 684.13 um die), which leaves a strip of the outline open on every
# layer, so each obstruction rectangle is widened to the die.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
  set channel [open $out/$level.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obstruction 0
  set widened 0
  set text {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    }
    lappend text $line
  }
  if {$widened == 0} {
    error "handoff: $out/$level.lef has no obstruction rectangle"
  }
  set channel [open $out/$level.lef w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  puts "handoff: $widened obstruction rectangles of $level.lef set to the die outline"
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------

# Late rising arrival without derate, with the constraints' port drivers, at
# each partition clock pin and over the top's own registers
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
unset_timing_derate

# The timer keeps each net's reduced model once an arrival has been asked
# for, and a later port driver does not reach it, so the parasitics are read
# again.
read_spef $spef

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    lappend partitions [$inst getName]
  }
}

set report [open $out/${level}_${corner}_clock.txt w]
puts $report "# ${level}_${corner}_clock.txt, generated by scripts/handoff.py"
puts $report "# Clock arrival from the clk port, late rise without derate, ps"
puts $report "# The clk port is driven as the constraints set it."
foreach name [lsort $partitions] {
  set pin [get_pins $name/clk]
  puts $report [format "%-28s %8.1f" $name/clk [get_property $pin arrival_max_rise]]
}

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] in $partitions} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 91 "handoff: register clock pin [get_full_name $pin] has no arrival"
  }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} {
  utl::error FLW 91 "handoff: $level has no register of its own"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "%-28s %8.1f" "registers min" [tcl::mathfunc::min {*}$arrivals]]
puts $report [format "%-28s %8.1f" "registers mean" $mean]
puts $report [format "%-28s %8.1f" "registers max" [tcl::mathfunc::max {*}$arrivals]]
puts $report [format "%-28s %8d" "registers" [llength $arrivals]]
close $report

puts "handoff: $level $corner views written"
