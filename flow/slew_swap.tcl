# ==============================================================================
# slew_swap.tcl
# Slew repair by threshold-voltage swap on the routed database
# ==============================================================================

# The ECO's hold repair times its new nets without their wires, so a hold
# buffer can drive a long wire past the slew limit once it is routed. Each
# driver of a pin over the limit takes its LVT flavour, which keeps the
# footprint, the pins and every wire, so nothing is routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set script [file normalize [info script]]
set spef   $::env(RESULTS_DIR)/5_5_slew_swap.spef

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Extraction reorders the wires of the database it runs on, and a database
# written after it broke thousands of spacing rules. It therefore runs in a
# session of its own that writes only the SPEF.
if {[info exists ::env(FHT_SLEW_EXTRACT)]} {
  load_design 5_route.odb 5_route.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}

set ::env(FHT_SLEW_EXTRACT) 1
exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
unset ::env(FHT_SLEW_EXTRACT)

load_design 5_route.odb 5_route.sdc
read_spef $spef
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  tee -variable violators -quiet {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # A violator is a cell pin or a top-level port.
    if {[get_ports -quiet $pin_name] ne ""} {
      set net [get_nets -of_objects [get_ports $pin_name]]
    } else {
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 90 "slew_swap: no pin or port $pin_name"
      }
      set net [get_nets -of_objects $pin]
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      utl::error FLW 91 "slew_swap: $pin_name has no driver"
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    # A partition's pin has no flavour to swap; buffering it is left to the
    # next ECO round's repair, and the strict swap reports it.
    if {[[$inst getMaster] isBlock]} {
      puts "slew_swap: $pin_name is driven by the partition pin [get_full_name $driver], which no swap can mend"
      continue
    }
    dict set drivers [$inst getName] 1
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regsub {_R$} $master {_L} faster]} {
      puts "slew_swap: $name ($master) has no faster flavour"
      continue
    }
    set target [[ord::get_db] findMaster $faster]
    if {$target eq "NULL" || [$target getWidth] != [[$inst getMaster] getWidth]} {
      utl::error FLW 93 "slew_swap: $faster does not fit the footprint of $name"
    }
    $inst swapMaster $target
    puts "slew_swap: round $round, $name from $master to $faster"
    incr swapped
  }
}
tee -variable violators -quiet {report_check_types -max_slew -violators}
# After the first ECO round a miss is left to the second round's repair, so
# that swap only reports it (FHT_SLEW_STRICT = 0).
set strict [expr { ![info exists ::env(FHT_SLEW_STRICT)] || $::env(FHT_SLEW_STRICT) ne "0" }]
if {[string match "*VIOLATED*" $violators]} {
  puts $violators
  if {$strict} {
    utl::error FLW 94 "slew_swap: slew limits still missed after $swapped swaps"
  }
  puts "slew_swap: slew limits still missed after $swapped swaps, left to the next ECO round"
}
puts "slew_swap: $swapped drivers swapped"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The ECO tells its own output from a new routing run by this checksum.
set checksum $::env(RESULTS_DIR)/5_4_eco.md5
if {[file exists $checksum]} {
  set output [open $checksum w]
  puts $output [lindex [exec md5sum $::env(RESULTS_DIR)/5_route.odb] 0]
  close $output
}
