# ==============================================================================
# port_budgets.tcl
# Partition pin arrivals and requireds on the routed top
# ==============================================================================

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# One mode at one corner, from the project root, in openroad.
proc fail {text} {
  puts "FAIL  port_budgets: $text"
  exit 1
}

foreach name {FHT_ODB FHT_SPEF FHT_VIEWS FHT_MODE FHT_CORNER FHT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb    $::env(FHT_ODB)
set spef   $::env(FHT_SPEF)
set views  $::env(FHT_VIEWS)
set mode   $::env(FHT_MODE)
set corner $::env(FHT_CORNER)

if {$corner ni {slow fast}} {
  fail "corner $corner is neither slow nor fast"
}
set kit_corner [dict get {slow SS fast FF} $corner]

set sdc constraints/cheviot_fht/$mode.sdc
foreach file [list $odb $spef $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# The standard cells go first, since the first library sets the SDC units.
# The fake SRAM views are typical only, and any other block is a partition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {}
set blocks {}
dict for {name master} $masters {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend vts [dict get {R RVT L LVT SL SLVT} $flavour]
  } elseif {[$master isBlock] && [string match fake* $name]} {
    lappend blocks $lib_dir/$name.lib
  } elseif {[$master isBlock]} {
    lappend blocks $views/${name}_$corner.lib
  }
}

set libraries {}
foreach vt [lsort -unique $vts] {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
lappend libraries {*}$blocks

suppress_message STA 1212
foreach library $libraries {
  if {![file isfile $library]} {
    fail "$library is missing"
  }
  read_liberty $library
}

set unbound {}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals > 0 && [sta::find_liberty_cell $name] eq "NULL"} {
    lappend unbound $name
  }
}
if {[llength $unbound] > 0} {
  fail "no library holds [join $unbound {, }]"
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The SDC picks the port budgets' reference register from the clock
# arrivals, so the parasitics come first. They are read again after the SDC,
# since OpenSTA times a port load that is set after read_spef wrongly.
read_spef $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The budgets are defined on late and early arrivals without derate, and
# the uncertainty is taken off so that a required time is the capture
# clock, the top's wire and the capture register's check alone.
unset_timing_derate
set clock [lindex [all_clocks] 0]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold  0 $clock
set period [get_property $clock period]

# ------------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    dict set partitions [$inst getName] [$master getName]
  }
}
if {[dict size $partitions] == 0} {
  fail "$odb holds no partition instance"
}

# Times in ps, or "-" where the pin carries no timed path in this mode
proc time_of {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.1f $value]
}

# A pin's vertex arrival also holds paths under a false path (dft_test_mode
# through a view's scan output in shift), so every figure is read from the
# worst timed path of one edge at the pin. The time at the pin is read before
# the next search, which frees the path.
proc time_at {pin delay edge side} {
  if {$side eq "to"} {
    set paths [find_timing_paths -path_delay $delay -${edge}_to $pin -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -${edge}_through $pin -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return "-"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {[time_of $slack] eq "-"} {
    return "-"
  }
  set name [get_full_name $pin]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] ne $name} {
      continue
    }
    set arrival [get_property $point arrival]
    if {$side eq "to"} {
      return $arrival
    }
    # Required time at the pin along this path: slack is required minus
    # arrival for setup and arrival minus required for hold.
    return [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
  }
  fail "the path through $name does not pass the pin"
}

proc extreme_of {pin delay side extreme} {
  set values {}
  foreach edge {rise fall} {
    set value [time_at $pin $delay $edge $side]
    if {$value ne "-"} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return "-"
  }
  return [tcl::mathfunc::$extreme {*}$values]
}

# Reference register of the top's port budgets, as the SDC chose it
set references [array names ::clock_arrival::chosen [get_name $clock],*]
if {[llength $references] != 1} {
  fail "the SDC chose [llength $references] reference registers for [get_name $clock]"
}
set reference [get_pins [lindex [split [lindex $references 0] ,] 1]]

# The table is renamed into place at the end, so that a session that stops
# leaves no table behind.
set out_file $::env(FHT_OUT)
file mkdir [file dirname $out_file]
set handle [open $out_file.part w]
puts $handle [join [list "#" $mode $corner [format %.1f $period] $odb $spef [get_full_name $reference] \
  [time_of [get_property $reference arrival_max_rise]]] \t]
puts $handle [join {instance level pin direction clock_arrival late early} \t]

set timed 0
dict for {instance level} $partitions {
  set clock_pin [get_pins -quiet $instance/clk]
  if {$clock_pin eq ""} {
    fail "$instance has no clk pin"
  }
  # The falling clock edge also reaches the pin as a fall, so only the rise
  # is read, and it must come from the rising edge.
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  if {[time_of $clock_arrival] eq "-"} {
    fail "$instance/clk has no clock arrival"
  }
  if {$clock_arrival >= $period / 2} {
    fail "$instance/clk rises at [time_of $clock_arrival] ps, later than half the period"
  }

  foreach iterm [[$block findInst $instance] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "clk" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins $instance/$name]
    set direction [get_property $pin direction]

    # An input's arrival is the launch clock, clock-to-output and the top's
    # wire. An output's required time is the capture clock less the top's
    # wire and the capture register's check.
    if {$direction eq "input"} {
      set late  [extreme_of $pin max to max]
      set early [extreme_of $pin min to min]
    } else {
      set late  [extreme_of $pin max through min]
      set early [extreme_of $pin min through max]
    }
    if {$late ne "-"} {
      incr timed
    }
    puts $handle [join [list $instance $level $name $direction [time_of $clock_arrival] \
      [time_of $late] [time_of $early]] \t]
  }
}
close $handle

if {$timed == 0} {
  fail "no partition pin is timed in $mode at the $corner corner"
}
file rename -force $out_file.part $out_file
puts "port_budgets: $mode $corner, $timed timed partition pins written to $out_file"
