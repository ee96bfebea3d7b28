# ==============================================================================
# tap_delay.tcl
# Delay buffers at the head of one register tap's clock branch, routed top
# ==============================================================================

# make top-tap-delay FHT_TAP=NAME FHT_TAP_BUFFERS=N, on the routed top that the
# ECO rounds wrote. clock_branches.tcl sets every register tap's branch on
# the tree stage's wire estimates; a tap whose routed branch comes out faster
# than estimated clocks its registers early against the top's mean, which the
# port registers may not be. This stage puts N more BUFx4f delay buffers
# (21.6 ps each at SS on the tree stage's estimate) at the head of that
# branch, next to the branch's first delay buffer, routes them, and leaves
# the database for a further ECO round, which repairs the hold that the
# later clock takes from the registers' inputs.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {FHT_TAP FHT_TAP_BUFFERS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "tap_delay: $name is not set"
  }
}
set tap_name $::env(FHT_TAP)
set count $::env(FHT_TAP_BUFFERS)
if { ![string is integer -strict $count] || $count < 1 } {
  error "tap_delay: FHT_TAP_BUFFERS is $count, not a count"
}

# The stage takes only the ECO rounds' own output, and hands its result to
# the next round through the rounds' checksum, as the partition refresh does.
set routed   $::env(RESULTS_DIR)/5_route.odb
set checksum $::env(RESULTS_DIR)/5_4_eco.md5
set saved    $::env(RESULTS_DIR)/5_4_before_tap_delay.odb
if { ![file exists $checksum] ||
     [string trim [read [open $checksum]]] ne [lindex [exec md5sum $routed] 0] } {
  error "tap_delay: $routed is not the ECO rounds' output (5_4_eco.md5)"
}
file copy -force $routed $saved

load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Branch head
# ------------------------------------------------------------------------------

# Up from the tap through nets of one load each, to the buffer whose input
# net also feeds other branches (the trunk)
set tap [$block findInst $tap_name]
if { $tap eq "NULL" } {
  error "tap_delay: no instance $tap_name"
}
set head $tap
while { 1 } {
  set net [[$head findITerm A] getNet]
  if { $net eq "NULL" } {
    error "tap_delay: [$head getName]/A is not connected"
  }
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set driver $term
    } elseif { [$term isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 1 || $driver eq "" } {
    break
  }
  set head [$driver getInst]
}
foreach inst [$block getInsts] {
  if { [string match "clkbuf_tapdelay_*" [$inst getName]] } {
    error "tap_delay: [$inst getName] is already on the tree"
  }
}
puts "tap_delay: branch of $tap_name starts at [$head getName] ([[$head getMaster] getName]), input net [$net getName]"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set location [$head getLocation]
set x [expr { [lindex $location 0] / double($dbu) }]
set y [expr { [lindex $location 1] / double($dbu) }]
set head_pin [sta::find_pin "[$head getName]/A"]
set changed_nets [list $net]
set new_insts {}
for { set index 0 } { $index < $count } { incr index } {
  # insert_buffer appends a number to the names that it is given, so the new
  # cell and net are taken from what it returns.
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $head_pin \
    -location [list $x $y] -buffer_name clkbuf_tapdelay_$index -net_name clknet_tapdelay_$index]]
  if { $buffer eq "NULL" || $buffer eq "" } {
    error "tap_delay: insert_buffer made no buffer at [$head getName]"
  }
  set out [[$buffer findITerm Y] getNet]
  $out setSigType CLOCK
  lappend new_insts $buffer
  lappend changed_nets $out
}
puts "tap_delay: $count delay buffers before [$head getName]: [join [lmap inst $new_insts { $inst getName }]]"

# Every other cell keeps its place.
set locked {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" ||
       [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  set location [$inst getLocation]
  puts [format "tap_delay: %s at (%.2f, %.2f)" [$inst getName] \
    [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
}

foreach net [lsort -unique $changed_nets] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed routing and result
# ------------------------------------------------------------------------------

detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $routed
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
set output [open $checksum w]
puts $output [lindex [exec md5sum $routed] 0]
close $output
puts "tap_delay: $routed written, the ECO's next round may take it"
