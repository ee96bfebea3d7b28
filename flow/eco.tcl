# ==============================================================================
# eco.tcl
# Placement and timing ECO on the routed partition database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set script     [file normalize [info script]]
set route_args {-droute_end_iter 64 -verbose 1}

# Round 1 starts from the routed database. Round 2 starts from round 1's
# output after its slew swap, and times it with a fresh extraction: round 1
# times the nets that it changes on estimates, not on their routes, so some
# of its margin can be gone once they are routed (R07: hold -9.2 ps at FF on
# six scan inputs, and a hold delay cell driving a long wire to 0.423 ns of
# slew, when changed nets were timed on their pin loads alone).
# A later round N starts in the same way from round N-1's output.
set round [expr { [info exists ::env(FHT_ECO_ROUND)] ? $::env(FHT_ECO_ROUND) : 1 }]
if { ![string is integer -strict $round] || $round < 1 } {
  error "eco: FHT_ECO_ROUND is $round, not a round number"
}
set stem       [expr { $round == 1 ? "5_4_before_eco" : "5_4_before_eco$round" }]
set eco_stem   [expr { $round == 1 ? "5_4_eco" : "5_4_eco$round" }]
set placed     $::env(RESULTS_DIR)/${eco_stem}_placed.odb
set no_access  $::env(RESULTS_DIR)/${eco_stem}_no_access.txt

# ------------------------------------------------------------------------------
# Extraction of the saved database
# ------------------------------------------------------------------------------

if { [info exists ::env(FHT_ECO_EXTRACT)] } {
  load_design $stem.odb $stem.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}

# ------------------------------------------------------------------------------
# Constraints on the routed tree
# ------------------------------------------------------------------------------

# The port budgets count from a reference register that the constraints pick
# at the mean clock arrival. The flow picked it on the tree stage's estimates,
# and sign-off picks it on the routed tree, so at FF the two references stood
# far enough apart that the flow repaired no hold on 12 scan-enable endpoints
# that sign-off found at -3.5 ps (R06). This session reads the constraints
# afresh on the saved database with its parasitics and writes them out for
# the repair. Reading them over the loaded ones in one session crashed the
# timer (SIGSEGV in enqueueRefPinInputDelays).
if { [info exists ::env(FHT_ECO_CONSTRAINTS)] } {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stem.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach {corner file} $::env(FHT_ECO_CONSTRAINTS) {
    read_spef -corner $corner $file
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FHT_SDC)]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$eco_stem.sdc
  exit
}

# ------------------------------------------------------------------------------
# Detailed route attempt
# ------------------------------------------------------------------------------

# The session below, started from the end of this script, routes the placed
# database. Nets listed in the no-access file lose their wires first.
if { [info exists ::env(FHT_ECO_ATTEMPT)] } {
  load_design [file tail $placed] $stem.sdc
  set_thread_count $::env(NUM_CORES)
  set block [ord::get_db_block]
  if { ![grt::have_routes] } {
    error "eco: $placed holds no global route"
  }

  set cleared {}
  if { [file exists $no_access] } {
    set input [open $no_access]
    set cleared [split [string trim [read $input]] "\n"]
    close $input
  }
  foreach name $cleared {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco: no net $name"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: route attempt $::env(FHT_ECO_ATTEMPT), [llength $cleared] nets cleared"

  # DRT-1231 names its pin only in the log, so the log is kept.
  if { [catch { tee -variable route_log [list detailed_route {*}$route_args] } message] } {
    if { ![string match "*DRT-1231*" $message] } {
      error $message $::errorInfo
    }
    set output [open $no_access a]
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set term [$block findITerm $pin]
      if { $term eq "NULL" } {
        error "eco: no pin $pin"
      }
      set net [$term getNet]
      if { [lsearch -exact $cleared [$net getName]] >= 0 } {
        error "eco: DRT-1231 again on $pin, whose net [$net getName] had no wires left"
      }
      puts "eco: no access point on $pin, so net [$net getName] loses its wires"
      puts $output [$net getName]
    }
    close $output
    exit 3
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ------------------------------------------------------------------------------
# Routed database
# ------------------------------------------------------------------------------

# The ECO always starts from the database that routing wrote. The checksum
# of its own output tells a rerun from a new routing run, which replaces the
# saved copy.
# Round N takes round N-1's output, which the checksum and the round file
# name; run alone a second time it would stack on its own output, so it
# refuses.
set routed    $::env(RESULTS_DIR)/5_route.odb
set saved     $::env(RESULTS_DIR)/$stem.odb
set checksum  $::env(RESULTS_DIR)/5_4_eco.md5
set round_file $::env(RESULTS_DIR)/5_4_eco.round
set routed_sum [lindex [exec md5sum $routed] 0]
set own_output [expr { [file exists $checksum] && [string trim [read [open $checksum]]] eq $routed_sum }]
if { $round == 1 } {
  if { ![file exists $saved] || !$own_output } {
    file copy -force $routed $saved
    file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/$stem.sdc
  }
} else {
  set last_round [expr { [file exists $round_file] ? [string trim [read [open $round_file]]] : "none" }]
  if { !$own_output || $last_round ne [expr { $round - 1 }] } {
    error "eco: round $round needs round [expr { $round - 1 }]'s output in $routed (last round $last_round): run the ECO from round 1"
  }
  file copy -force $routed $saved
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/$stem.sdc
}
set repair [env_var_equals FHT_ECO_REPAIR 1]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# FHT_ECO_SPEF pairs each corner with the sign-off extraction of the saved
# database. Without it the database is extracted here, as the final report
# of the flow does it. On the lane both SPEF files matched line for line.
# A later round always extracts its own input, which no sign-off run has seen.
set sdc_file $stem.sdc
if { $repair } {
  # Every corner of the session needs parasitics, the typical one too.
  set missing {}
  foreach corner $::env(CORNERS) {
    if { ![dict exists $::env(FHT_ECO_SPEF) $corner] } {
      lappend missing "$corner (no file named)"
    } elseif { ![file exists [dict get $::env(FHT_ECO_SPEF) $corner]] } {
      lappend missing [dict get $::env(FHT_ECO_SPEF) $corner]
    }
  }
  if { $round > 1 } {
    set missing [list "round $round"]
  }
  if { [llength $missing] == 0 } {
    set parasitics {}
    foreach corner $::env(CORNERS) {
      lappend parasitics $corner [dict get $::env(FHT_ECO_SPEF) $corner]
    }
  } else {
    # Extraction reorders the wires of the database it runs on, and a
    # database written after it broke thousands of spacing rules, so it runs
    # in a session of its own.
    puts "eco: no sign-off parasitics ([join $missing {, }]), so the timing repair uses the flow's own extraction of $saved"
    set ::env(FHT_ECO_EXTRACT) 1
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
    unset ::env(FHT_ECO_EXTRACT)
    set parasitics {}
    foreach corner $::env(CORNERS) {
      lappend parasitics $corner $::env(RESULTS_DIR)/$stem.spef
    }
  }

  set ::env(FHT_ECO_CONSTRAINTS) $parasitics
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
  unset ::env(FHT_ECO_CONSTRAINTS)
  set sdc_file $eco_stem.sdc
}

load_design $stem.odb $sdc_file
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_nets {}
set eco_insts {}

if { $repair } {
  foreach {corner file} $parasitics {
    read_spef -corner $corner $file
  }

  # A sign-off run replaces its parasitics, so a copy taken after the ECO
  # describes another netlist. Its nets then miss pins of this one.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $annotation - unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation - partial
  # Drivers without a load count as unannotated too: the tree's dummy loads
  # and the unused partition outputs make 538 of them at the top.
  if { $partial > 0 || $unannotated > 0.05 * [llength [$block getNets]] } {
    error "eco: the parasitics do not fit $saved ($unannotated drivers unannotated, $partial in part)"
  }

  puts "eco: timing before the ECO"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}

# ------------------------------------------------------------------------------
# Input margins
# ------------------------------------------------------------------------------

# Sets each port's input delay on one side (max or min) again, with the
# margin added to a late delay or taken from an early one. A port may be a
# glob pattern, which must match at least one port of the constraints file
# that the session loaded. The original commands are kept in
# ::fht_input_budgets for fht_restore_input_budgets.
proc fht_apply_input_margins {sdc_path margins side} {
  if {[llength $margins] % 2 != 0} {
    error "eco: the $side input margins are not a list of port and margin pairs: $margins"
  }
  set input [open $sdc_path]
  set lines [split [read $input] "\n"]
  close $input
  foreach {pattern margin} $margins {
    if {![string is double -strict $margin]} {
      error "eco: input margin $margin of $pattern is not a number"
    }
    set found {}
    foreach line $lines {
      if {![string match "set_input_delay *-$side *" $line]} {
        continue
      }
      if {![regexp {\[get_ports \{([^\}]+)\}\]} $line - ports]} {
        continue
      }
      set matches {}
      foreach port $ports {
        if {[string match $pattern $port]} {
          lappend matches $port
        }
      }
      if {[llength $matches] == 0} {
        continue
      }
      if {[llength $matches] != [llength $ports]} {
        error "eco: $pattern matches part of one input delay's ports: $line"
      }
      lappend found $line
    }
    if {[llength $found] == 0} {
      error "eco: no $side input delay of $pattern in $sdc_path"
    }
    foreach line $found {
      if {![regexp {^set_input_delay (\S+) (.*)$} $line - value rest]} {
        error "eco: cannot read the input delay: $line"
      }
      # Without -add_delay the command replaces the port's delay on this side.
      set rest [string map {"-add_delay " ""} $rest]
      set repaired [expr {$side eq "max" ? $value + $margin : $value - $margin}]
      lappend ::fht_input_budgets "set_input_delay $value $rest"
      uplevel #0 "set_input_delay $repaired $rest"
    }
    puts [format "eco: %s input %s repaired against %.1f ps on %d ports, %.1f ps past its budget of %.1f ps" \
      $side $pattern $repaired [llength $found] $margin $value]
  }
}

proc fht_restore_input_budgets {} {
  foreach command $::fht_input_budgets {
    uplevel #0 $command
  }
  set ::fht_input_budgets {}
}

# ------------------------------------------------------------------------------
# Hold on input port branches
# ------------------------------------------------------------------------------

# Paths whose hold slack is under the margin (ps) at any loaded corner and
# whose startpoint is an input port. The branch pin is the first cell input
# after the first cell that the path passes, which serves the port alone (its
# input buffer, or a hold cell ahead of it). Each pass adds one delay cell to
# every such path, for up to four passes.
proc fht_port_branch_hold {hold_margin setup_margin} {
  set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  set added 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set branch_pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set start [get_property $path startpoint]
      if {![$start is_top_level_port]} {
        continue
      }
      set pins [lmap point [get_property $path points] { get_property $point pin }]
      set cell_outputs 0
      set branch ""
      foreach pin [lrange $pins 1 end] {
        if {[get_property $pin direction] eq "output"} {
          incr cell_outputs
        } elseif {$cell_outputs >= 1} {
          set branch $pin
          break
        }
      }
      if {$branch eq ""} {
        error "eco: no branch pin on the hold path from [get_full_name $start]"
      }
      dict set branch_pins [get_full_name $branch] [list [get_full_name $start] [get_property $path slack]]
    }
    if {[dict size $branch_pins] == 0} {
      break
    }
    # A delay cell whose branch then misses setup under the margin is taken
    # out again, and the next cell of the list is tried. An HB1xp67 that
    # drives a lane pin cost up to 140 ps at SS on receive inputs (R09's
    # first ECO attempt), so a BUFx2 comes first.
    set inserted 0
    dict for {name record} $branch_pins {
      lassign $record start slack
      set pin [get_pins $name]
      set setup_before [fht_setup_through $pin]
      set placed 0
      foreach delay_cell $delay_cells {
        set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
          -buffer_name eco_port_hold -net_name eco_port_hold_net]
        if {$buffer eq "" || $buffer eq "NULL"} {
          error "eco: insert_buffer made no delay cell for $name"
        }
        set setup_after [fht_setup_through $pin]
        if {$setup_after >= min($setup_before, $setup_margin)} {
          set placed 1
          break
        }
        fht_remove_delay_cell [sta::sta_to_db_inst $buffer] $name
        puts [format "eco: no %s at %s (from %s): setup through it %.2f ps, %.2f ps without" \
          $delay_cell $name $start $setup_after $setup_before]
      }
      if {!$placed} {
        continue
      }
      puts [format "eco: hold delay cell %s (%s) at %s, pass %d (from %s, hold slack %.2f ps, setup %.2f ps)" \
        [get_full_name $buffer] $delay_cell $name $pass $start $slack $setup_after]
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  puts "eco: $added hold delay cells on input port branches"
}

# Worst setup slack (ps) of the paths through a pin
proc fht_setup_through {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# The delay cell's load goes back onto the cell's input net
proc fht_remove_delay_cell {cell load_name} {
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  set load [[ord::get_db_block] findITerm $load_name]
  if {$load eq "NULL" || [$load getNet] ne $output} {
    error "eco: $load_name is not the load of [$cell getName]"
  }
  $load disconnect
  [$cell findITerm A] disconnect
  [$cell findITerm Y] disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $load connect $input
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Scan input hold
# The shift SDC holds each scan input 0 ps after the clock at the fast corner,
# and the first flop of a chain can sit next to its pin. One buffer before
# each first flop adds about 10 ps.
set index 0
foreach port [$block getBTerms] {
  if { ![string match "dft_scan_in*" [$port getName]] } {
    continue
  }
  set net [$port getNet]
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set inst [$load getInst]
    # A later round finds round 1's buffers on the port nets and adds none.
    if { [string match "eco_scan_in_buffer_*" [$inst getName]] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]
    if { $pin eq "NULL" || $pin eq "" } {
      error "eco: no pin [$inst getName]/[[$load getMTerm] getName]"
    }
    set location [$inst getLocation]
    # insert_buffer appends a number to the names that it is given, so the
    # new cell and net are taken from what it returns.
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
      -buffer_name eco_scan_in_buffer_$index -net_name eco_scan_in_net_$index]]
    if { $buffer eq "NULL" || $buffer eq "" } {
      error "eco: insert_buffer made no buffer for [$inst getName]"
    }
    lappend eco_insts $buffer
    lappend eco_nets $net [[$buffer findITerm Y] getNet]
    incr index
  }
}
puts "eco: $index scan input buffers"

# Scan output buffers
# Sign-off wants a buffer between a port and logic. A chain whose output
# gate drives its port directly gets a BUFx4 beside the pin.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set index 0
foreach port [$block getBTerms] {
  if { ![string match "dft_scan_out*" [$port getName]] } {
    continue
  }
  set net [$port getNet]
  set driver "NULL"
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    }
  }
  if { $driver eq "NULL" || [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_scan_out_buffer_$index]
  set gate_net [odb::dbNet_create $block eco_scan_out_gated_$index]
  $driver disconnect
  $driver connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }] \
    [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) }]
  $buffer setPlacementStatus PLACED
  lappend eco_insts $buffer
  lappend eco_nets $net $gate_net
  incr index
}
puts "eco: $index scan output buffers"

# Long output port nets
# A driver that stands far from its output port drives the whole wire: the
# top's scan output dft_scan_out[63] was driven by a BUFx16f 232 um from
# its pin on the west edge, over the slew limit once the partition views gave
# the scan outputs their arcs (R08). Each output port net whose driver stands
# more than FHT_ECO_PORT_WIRE_UM from the pin gets BUFx4 cells evenly along
# the straight line between them, no segment longer than that.
if { [info exists ::env(FHT_ECO_PORT_WIRE_UM)] } {
  set limit [expr { $::env(FHT_ECO_PORT_WIRE_UM) * $dbu }]
  set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set core [$block getCoreArea]
  set repeaters 0
  foreach port [$block getBTerms] {
    if { [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL" } {
      continue
    }
    set net [$port getNet]
    set driver "NULL"
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set px [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set py [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    lassign [[$driver getInst] getLocation] dx dy
    set length [expr { abs($px - $dx) + abs($py - $dy) }]
    set count [expr { int(ceil(double($length) / $limit)) - 1 }]
    if { $count < 1 } {
      continue
    }
    # From the driver towards the pin: each new cell drives the next segment.
    set upstream $driver
    for { set index 1 } { $index <= $count } { incr index } {
      set fraction [expr { double($index) / ($count + 1) }]
      set x [expr { round($dx + $fraction * ($px - $dx)) }]
      set y [expr { round($dy + $fraction * ($py - $dy)) }]
      set x [expr { min(max($x, [$core xMin]), [$core xMax] - 2000) }]
      set y [expr { min(max($y, [$core yMin]), [$core yMax] - 2000) }]
      set name "eco_port_repeater_${repeaters}"
      set cell [odb::dbInst_create $block $repeater_master $name]
      set segment [odb::dbNet_create $block "${name}_in"]
      $upstream disconnect
      $upstream connect $segment
      [$cell findITerm A] connect $segment
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend eco_insts $cell
      lappend eco_nets $segment
      set upstream [$cell findITerm Y]
      incr repeaters
    }
    lappend eco_nets $net
    puts [format "eco: %d repeaters on %s (%.1f um from its driver)" $count [$port getName] [expr { $length / double($dbu) }]]
  }
  puts "eco: $repeaters repeaters on long output port nets"
}

# The scan output gates take dft_test_mode after its input buffer, so that
# the port meets no logic. Databases stitched before that had them on the
# port net itself.
set test_mode_port [$block findBTerm dft_test_mode]
set moved_gates 0
if { $test_mode_port ne "NULL" && [$test_mode_port getNet] ne "NULL" } {
  set port_net [$test_mode_port getNet]
  set buffered_net "NULL"
  foreach term [$port_net getITerms] {
    set inst [$term getInst]
    if { [$term isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]] } {
      set buffered_net [[$inst findITerm Y] getNet]
      break
    }
  }
  foreach term [$port_net getITerms] {
    set inst [$term getInst]
    if { ![$term isInputSignal] || [string match "BUF*" [[$inst getMaster] getName]] } {
      continue
    }
    if { $buffered_net eq "NULL" } {
      error "eco: dft_test_mode drives [$inst getName] with no input buffer to move it to"
    }
    $term disconnect
    $term connect $buffered_net
    lappend eco_insts $inst
    incr moved_gates
  }
  if { $moved_gates > 0 } {
    lappend eco_nets $port_net $buffered_net
  }
}
puts "eco: $moved_gates loads of dft_test_mode moved behind its input buffer"

# Time-of-day port registers
# Where FHT_ECO_TOD_BYPASS is set (the top), each time-of-day port register
# is fed straight from its port buffer (tod_bypass.tcl), for databases
# placed before placement did it.
if { [info exists ::env(FHT_ECO_TOD_BYPASS)] && $::env(FHT_ECO_TOD_BYPASS) eq "1" } {
  source $::env(FHT_FLOW_DIR)/cheviot_fht/tod_bypass.tcl
  foreach net [fht_tod_bypass] {
    lappend eco_nets $net
  }
}

# Partition clock pins
# Where FHT_ECO_PARTITION_CLOCKS is set (the top), each partition clock pin
# is centred on its boundary paths (partition_clock_balance.tcl). It needs
# the parasitics of the repair.
if { [info exists ::env(FHT_ECO_PARTITION_CLOCKS)] && $::env(FHT_ECO_PARTITION_CLOCKS) eq "1" } {
  if { !$repair } {
    error "eco: FHT_ECO_PARTITION_CLOCKS needs FHT_ECO_REPAIR, which loads the parasitics"
  }
  source $::env(FHT_FLOW_DIR)/cheviot_fht/partition_clock_balance.tcl
  lassign [fht_balance_partition_clocks $::env(FHT_ECO_CLOCK_SETUP_BIAS) $::env(FHT_ECO_HOLD_MARGIN)] \
    balance_insts balance_nets
  foreach inst $balance_insts {
    lappend eco_insts $inst
  }
  foreach net $balance_nets {
    lappend eco_nets $net
  }
  puts "eco: [llength $balance_insts] delay buffers on partition clock branches"
}

# Macro clock buffers at rail ends
# A BUFx12f at the end of a row next to a macro sits on rails that are fed
# from one side only, up to 5 um away, which broke the static drop limit.
# Each such buffer moves 3 um into the row.
set row_end_um 3.0
set moved 0
foreach inst [$block getInsts] {
  if { ![string match "clkbuf_macro_*" [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box yMin] < [$row_box yMin] || [$box yMin] >= [$row_box yMax] } {
      continue
    }
    if { [$box xMin] < [$row_box xMin] || [$box xMin] >= [$row_box xMax] } {
      continue
    }
    set margin [expr { round($row_end_um * $dbu) }]
    set x [$box xMin]
    if { $x - [$row_box xMin] < $margin } {
      set x [expr { [$row_box xMin] + $margin }]
    } elseif { [$row_box xMax] - [$box xMax] < $margin } {
      set x [expr { [$row_box xMax] - $margin - [$box getDX] }]
    }
    if { $x != [$box xMin] } {
      puts "eco: [$inst getName] moves from [expr { [$box xMin] / double($dbu) }] to [expr { $x / double($dbu) }] um"
      $inst setPlacementStatus PLACED
      $inst setLocation $x [$box yMin]
      lappend eco_insts $inst
      foreach term [$inst getITerms] {
        if { [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL" } {
          lappend eco_nets [$term getNet]
        }
      }
      incr moved
    }
    break
  }
}
puts "eco: $moved macro clock buffers moved"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

if { $repair } {
  # Input margins
  # FHT_ECO_INPUT_MARGINS pairs input ports with a setup margin (ps) that the
  # repair adds to the port's budget, where flat timing reads the port's
  # paths worse in the assembled block than the partition alone (the
  # partition's config.mk gives each figure). The sign-off constraints keep
  # the budget, and the session restores it after the repair, before it
  # writes the database's constraints.
  # FHT_ECO_INPUT_HOLD_MARGINS does the same for hold: the port's early
  # delay is taken down by the margin, where the assembled block delivers
  # data earlier against the partition's clock than its budget of 0.
  set ::fht_input_budgets {}
  if { [info exists ::env(FHT_ECO_INPUT_MARGINS)] } {
    fht_apply_input_margins [file join $::env(RESULTS_DIR) $sdc_file] $::env(FHT_ECO_INPUT_MARGINS) max
    puts "eco: timing against the input margins"
    report_worst_slack -max -digits 2
  }
  if { [info exists ::env(FHT_ECO_INPUT_HOLD_MARGINS)] } {
    fht_apply_input_margins [file join $::env(RESULTS_DIR) $sdc_file] $::env(FHT_ECO_INPUT_HOLD_MARGINS) min
    puts "eco: timing against the input hold margins"
    report_worst_slack -min -digits 2
  }

  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      set pins_before([$net getName]) [lsort [lmap term [$net getITerms] { $term getName }]]
    }
  }

  # Parasitics of the nets that the repair changes
  # On a routed database repair_timing takes its parasitics source as
  # detailed routing. It then times a net that it changes on its pin loads
  # alone (EST-0027), and builds a rebuffering tree from the net's global
  # route, which the saved guides of a net routed again by an earlier round
  # need not connect (RSZ-0074 on net _02388_, the lane's fourth round,
  # R12). Each round's repair so reached its margin and its routed result
  # missed setup again: in R12 the lane's frame_sum_q[15] path stood at
  # +8.9 ps after round 2's repair and at -17.6 ps once routed, and at
  # +10.5 ps after round 3's pin swaps and at -4.3 ps once routed.
  # With the source set to placement for the repair, every net keeps its
  # extracted parasitics until the repair changes it, and a changed net is
  # timed on a Steiner tree with the platform's wire resistance and
  # capacitance, as in the flow's stages before routing. repair_timing
  # asks design_is_routed for the source, so that answers no while the
  # repair runs.
  est::set_parasitics_src placement
  rename ::design_is_routed ::fht_design_is_routed
  proc ::design_is_routed { args } { return 0 }

  # The stage's own session sets no don't-use list, so it sets the flow's
  # list for every repair (repair_design drove long band nets with HB1xp67
  # delay cells without it). Hold repair frees the hold delay cells alone,
  # as in every other stage (hold_cells.tcl).
  # repair_design gets no BUFx2: one that it put on a band net drove its
  # wire to 0.332 ns of slew once routed (R06).
  source $::env(FHT_FLOW_DIR)/hold_cells.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use {BUFx2_ASAP7_75t_*}
  repair_design_helper
  unset_dont_use {BUFx2_ASAP7_75t_*}
  # FHT_ECO_SKIP_BUFFER_REMOVAL leaves out the repair's buffer removal,
  # whose slew estimate crashed the lane's fourth round (SIGSEGV in
  # rsz::Resizer::stitchTrees under UnbufferMove, R10).
  set setup_options {}
  if { [env_var_equals FHT_ECO_SKIP_BUFFER_REMOVAL 1] } {
    lappend setup_options -skip_buffer_removal
  }
  repair_timing -setup -setup_margin $::env(FHT_ECO_SETUP_MARGIN) -repair_tns 100 {*}$setup_options
  fht_repair_hold -setup_margin $::env(FHT_ECO_SETUP_MARGIN) -hold_margin $::env(FHT_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(FHT_ECO_HOLD_BUFFER_PERCENT)

  # Input port branches
  # Hold repair left paths from input ports below zero where the port's net
  # also feeds a setup-critical gate (rsp_pending into the synchronous reset
  # AND of u_player.rsp_pending_q, -7.2 ps at FF), and the typical corner,
  # which sign-off also checks, stood outside the flow's two corners
  # (tod_time[17], -4.1 ps at TT; R08). Each such path gets hold delay cells
  # on the port's own branch, at the first cell input after the port's
  # input buffer, so that no other path into the gate slows down. A cell
  # stays only if the worst setup slack holds.
  fht_port_branch_hold $::env(FHT_ECO_PORT_HOLD_MARGIN) $::env(FHT_ECO_SETUP_MARGIN)

  # Hold delay cells with room
  # Where FHT_ECO_HOLD_TRIM_SETUP is set, delay cells under that setup slack
  # (ps) whose hold is over the hold margin get smaller (hold_trim.tcl).
  if { [info exists ::env(FHT_ECO_HOLD_TRIM_SETUP)] } {
    source $::env(FHT_FLOW_DIR)/hold_trim.tcl
    fht_trim_hold_cells $::env(FHT_ECO_HOLD_TRIM_SETUP) $::env(FHT_ECO_HOLD_MARGIN)
  }

  # Partition input pins
  # Where FHT_ECO_PIN_DRIVE_SLACK is set (the top), weak drivers of
  # partition input pins under that setup slack (ps), whose edge at the pin
  # is over FHT_ECO_PIN_DRIVE_EDGE (ps) slower than a BUFx4f's or over
  # FHT_ECO_PIN_DRIVE_EDGE_MAX (ps), are sized up (partition_pin_drive.tcl).
  if { [info exists ::env(FHT_ECO_PIN_DRIVE_SLACK)] } {
    source $::env(FHT_FLOW_DIR)/cheviot_fht/partition_pin_drive.tcl
    fht_partition_pin_drive $::env(FHT_ECO_PIN_DRIVE_SLACK) $::env(FHT_ECO_PIN_DRIVE_EDGE) \
      $::env(FHT_ECO_PIN_DRIVE_EDGE_MAX) $::env(FHT_ECO_HOLD_MARGIN) $::env(FHT_ECO_SETUP_MARGIN)
  }

  puts "eco: timing after the repair, changed nets on Steiner trees"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
  fht_restore_input_budgets
  rename ::design_is_routed {}
  rename ::fht_design_is_routed ::design_is_routed

  # Changed cells and nets
  # A resized cell has other pin shapes, so its nets are routed again too.
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists cell_before($name)] } {
      incr added
    } elseif { $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      incr changed
    } else {
      continue
    }
    lappend eco_insts $inst
    foreach term [$inst getITerms] {
      if { [$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND} } {
        lappend eco_nets [$term getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { ![info exists pins_before($name)] ||
         $pins_before($name) ne [lsort [lmap term [$net getITerms] { $term getName }]] } {
      lappend eco_nets $net
    }
  }
  puts "eco: timing repair added $added cells and resized or moved $changed"

}

# ------------------------------------------------------------------------------
# Legalization and global routing
# ------------------------------------------------------------------------------

# A later round that changed nothing leaves the routed database as it is.
if { $round > 1 && [llength $eco_insts] == 0 && [llength $eco_nets] == 0 } {
  puts "eco: round $round changed nothing, so $routed stays"
  set output [open $round_file w]
  puts $output $round
  close $output
  exit
}

# Every standard cell keeps its place, apart from the cells that the edits add,
# move or resize.
foreach inst $eco_insts {
  set unlocked([$inst getName]) 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
       [info exists unlocked([$inst getName])] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
foreach inst $eco_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set eco_nets [lsort -unique $eco_nets]
foreach net $eco_nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $eco_nets] nets to route again"
global_route -end_incremental
write_db $placed

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# detailed_route can stop with DRT-1231 on a pin of a net that the ECO left
# alone. The retry removes that net's wires as well. A stopped router keeps
# its half-routed copy of the design for the next call in the same session,
# so every attempt starts a new session on the saved database.
set retries 5
file delete -force $no_access
for { set attempt 1 } { 1 } { incr attempt } {
  set ::env(FHT_ECO_ATTEMPT) $attempt
  flush stdout
  if { ![catch { exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr } message options] } {
    break
  }
  lassign [dict get $options -errorcode] kind - status
  if { $kind ne "CHILDSTATUS" || $status != 3 } {
    error "eco: route attempt $attempt failed: $message"
  }
  if { $attempt > $retries } {
    error "eco: DRT-1231 still after $retries retries, nets cleared in $no_access"
  }
}
unset ::env(FHT_ECO_ATTEMPT)

orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set output [open $checksum w]
puts $output [lindex [exec md5sum $routed] 0]
close $output
set output [open $round_file w]
puts $output $round
close $output
