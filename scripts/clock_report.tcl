# ==============================================================================
# clock_report.tcl
# Clock insertion delay, port register skew and tree slew
# ==============================================================================

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# One level, mode and corner per session, from the project root. Without
# FHT_SPEF the parasitics are estimated from placement.
foreach name {FHT_LEVEL FHT_ODB FHT_CORNER FHT_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 70 "clock_report: $name is not set"
  }
}
set level  $::env(FHT_LEVEL)
set odb    $::env(FHT_ODB)
set corner $::env(FHT_CORNER)
set mode   $::env(FHT_MODE)
set spef   [expr {[info exists ::env(FHT_SPEF)] ? $::env(FHT_SPEF) : ""}]
set views  [expr {[info exists ::env(FHT_VIEWS)] ? $::env(FHT_VIEWS) : "build/views"}]

if {$corner ni {slow fast}} {
  utl::error FLW 71 "clock_report: corner $corner is neither slow nor fast"
}
set kit_corner [dict get {slow SS fast FF} $corner]

set sdc constraints/$level/$mode.sdc
foreach file [list $odb $sdc {*}$spef] {
  if {![file exists $file]} {
    utl::error FLW 72 "clock_report: $file is missing"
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

# Threshold flavours are read as the database uses them. A macro is a fake
# SRAM of the platform, and any other block is a partition view.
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

# The standard cells go first, since the first library sets the units of the
# SDC (ps and fF), and the fake SRAM views are in ns and pF.
set libraries {}
foreach vt [lsort -unique $vts] {
  foreach group {AO OA SIMPLE} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
lappend libraries {*}$blocks

foreach library $libraries {
  if {![file exists $library]} {
    utl::error FLW 72 "clock_report: $library is missing"
  }
  read_liberty $library
}

# Every master with a signal pin must have a timing view.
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
  utl::error FLW 73 "clock_report: no library holds [join $unbound {, }]"
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  utl::error FLW 73 "clock_report: the libraries set a time unit other than 1 ps"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
if {[llength [all_clocks]] != 1} {
  utl::error FLW 74 "clock_report: $sdc defines [llength [all_clocks]] clocks, one expected"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set_propagated_clock $clock

# The SDC derates early and late delays apart for variation. The report gives
# latencies without them, as the late arrival at each sink.
unset_timing_derate

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  # The tree is routed on M4 and M5, as the clock tree stage estimated it.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 75 "clock_report: $level has no connected clk port"
}
set buffers 0
foreach sink [[$clock_port getNet] getITerms] {
  set cell [get_lib_cells -quiet */[[[$sink getInst] getMaster] getName]]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    incr buffers
  }
}
if {$buffers == 0} {
  utl::error FLW 76 "clock_report: no buffer on the clk net, so $odb has no clock tree"
}

sta::find_timing_cmd 1

# Every instance pin in the fanout of clk. A cell with an output among them
# is part of the tree (buffer, inverter or clock gate), and the rest are sinks.
set network {}
foreach pin [get_fanout -from [get_ports clk] -flat] {
  if {![$pin is_top_level_port]} {
    lappend network $pin
  }
}
set tree_cells {}
foreach pin $network {
  if {[get_property $pin direction] eq "output"} {
    dict set tree_cells [get_full_name [$pin instance]] 1
  }
}

# ------------------------------------------------------------------------------
# Sink latencies
# ------------------------------------------------------------------------------

# Latency of the active clock edge at a sink, in ps. The clock source edge is
# taken off the arrival, so an inverting tree is measured correctly.
proc sink_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$active eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex $active max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
}

# Sinks by kind: registers, SRAM macros and partition instances
set partition_masters {}
dict for {name master} $masters {
  if {[$master isBlock] && ![string match fake* $name]} {
    lappend partition_masters $name
  }
}
set latency {registers {} macros {} partitions {}}
set register_pins {}
set unclocked {}
foreach pin $network {
  if {[get_property $pin direction] ne "input" || [dict exists $tree_cells [get_full_name [$pin instance]]]} {
    continue
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match fake* $master]} {
    set kind macros
  } elseif {$master in $partition_masters} {
    set kind partitions
  } else {
    continue
  }
  set value [sink_latency $pin]
  if {$value eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency $kind [get_full_name $pin] $value
}

# Registers come from the library's view of sequential cells, so that a
# register whose clock pin lies outside the tree is caught.
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  if {[string match fake* $master] || $master in $partition_masters
      || [dict exists $tree_cells [get_full_name $instance]]} {
    continue
  }
  set value [sink_latency $pin]
  if {$value eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency registers [get_full_name $pin] $value
  dict set register_pins [get_full_name $instance] [get_full_name $pin]
}
if {[llength $unclocked] > 0} {
  utl::error FLW 77 "clock_report: [llength $unclocked] sinks have no clock arrival, first [lrange $unclocked 0 4]"
}
if {[dict size [dict get $latency registers]] == 0} {
  utl::error FLW 77 "clock_report: $level has no clocked register"
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The ASAP7 flops name their functional input D. Scan shift reaches SI and
# SE from its own ports, and those registers are not port registers.
set registers [dict get $latency registers]
set port_sides {inputs {} outputs {}}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_pins $instance]} {
    set name [dict get $register_pins $instance]
    dict set port_sides inputs $name [dict get $registers $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name $pin]
  if {[dict exists $registers $name]} {
    dict set port_sides outputs $name [dict get $registers $name]
  }
}
dict set port_sides both [dict merge [dict get $port_sides inputs] [dict get $port_sides outputs]]
if {[dict size [dict get $port_sides both]] == 0} {
  utl::error FLW 78 "clock_report: $level has no port register"
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

set slew {tree {} registers {} macros {} partitions {}}
foreach pin $network {
  set name [get_full_name $pin]
  if {[dict exists $tree_cells [get_full_name [$pin instance]]]} {
    set kind tree
  } else {
    set kind ""
    foreach sinks {registers macros partitions} {
      if {[dict exists $latency $sinks $name]} {
        set kind $sinks
      }
    }
    if {$kind eq ""} {
      continue
    }
  }
  dict set slew $kind $name [list [get_property $pin slew_max] [get_property [$pin instance] ref_name]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set labels {
  registers  "registers"
  macros     "SRAM macros"
  partitions "partitions"
  tree       "buffers and gates"
  inputs     "from inputs"
  outputs    "to outputs"
  both       "all"
}

puts ""
puts [format "clock_report: %s %s %s, %s %.1f ps, parasitics %s" \
  $level $mode $corner [get_name $clock] $period $parasitics]
puts "Latencies are late arrivals without derate."

puts ""
puts [format "%-20s %6s %9s %9s %9s" "Insertion delay" pins "min ps" "mean ps" "max ps"]
foreach kind {registers macros partitions} {
  set values [dict values [dict get $latency $kind]]
  if {[llength $values] == 0} {
    puts [format "%-20s %6d %9s %9s %9s" [dict get $labels $kind] 0 - - -]
    continue
  }
  puts [format "%-20s %6d %9.1f %9.1f %9.1f" [dict get $labels $kind] {*}[statistics $values]]
}

# Spread among the port registers, and their largest distance from the mean
# latency of all registers
set register_mean [lindex [statistics [dict values $registers]] 2]
puts ""
puts [format "%-20s %6s %9s %9s %12s %9s" "Port registers" pins "spread ps" "% period" "from mean ps" "% period"]
foreach side {inputs outputs both} {
  set values [dict values [dict get $port_sides $side]]
  if {[llength $values] == 0} {
    puts [format "%-20s %6d %9s %9s %12s %9s" [dict get $labels $side] 0 - - - -]
    continue
  }
  lassign [statistics $values] count low mean high
  set spread [expr {$high - $low}]
  set offset [expr {max($high - $register_mean, $register_mean - $low)}]
  puts [format "%-20s %6d %9.1f %9.2f %12.1f %9.2f" [dict get $labels $side] $count \
    $spread [expr {100.0 * $spread / $period}] $offset [expr {100.0 * $offset / $period}]]
}
puts [format "%-20s %6s %9.1f ps mean latency of all registers" "" "" $register_mean]

puts ""
puts [format "%-20s %6s %9s  %s" "Clock pin slew" pins "worst ps" "at"]
foreach kind {tree registers macros partitions} {
  set pins [dict get $slew $kind]
  if {[dict size $pins] == 0} {
    puts [format "%-20s %6d %9s" [dict get $labels $kind] 0 -]
    continue
  }
  set worst -1.0
  dict for {name record} $pins {
    lassign $record value cell
    if {$value > $worst} {
      set worst $value
      set worst_pin $name
      set master $cell
    }
  }
  puts [format "%-20s %6d %9.1f  %s (%s)" [dict get $labels $kind] [dict size $pins] $worst $worst_pin $master]
}
puts ""
