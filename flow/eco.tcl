# ==============================================================================
# eco.tcl
# Placement ECO on the routed partition database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The ECO always starts from the database that routing wrote. The checksum
# of its own output tells a rerun from a new routing run, which replaces the
# saved copy.
set routed    $::env(RESULTS_DIR)/5_route.odb
set saved     $::env(RESULTS_DIR)/5_4_before_eco.odb
set checksum  $::env(RESULTS_DIR)/5_4_eco.md5
set routed_sum [lindex [exec md5sum $routed] 0]
if { ![file exists $saved] || ![file exists $checksum] ||
     [string trim [read [open $checksum]]] ne $routed_sum } {
  file copy -force $routed $saved
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_before_eco.sdc
}
load_design 5_4_before_eco.odb 5_4_before_eco.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_nets {}
set eco_insts {}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Every standard cell keeps its place, apart from the cells that the edits add
# or move.
set locked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}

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
# Legalization and routing
# ------------------------------------------------------------------------------

foreach inst $eco_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $eco_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set output [open $checksum w]
puts $output [lindex [exec md5sum $routed] 0]
close $output
