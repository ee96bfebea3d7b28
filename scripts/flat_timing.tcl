# ==============================================================================
# flat_timing.tcl
# Flat timing of the top with partition netlists
# ==============================================================================

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

# One mode at one corner, from the project root. FHT_INPUT holds a sign-off
# output folder for every level, and FHT_OUT takes the results. FHT_CLOCKS =
# ideal times databases from before clock tree synthesis.
set mode      $::env(FHT_MODE)
set corner    $::env(FHT_CORNER)
set input_dir [expr {[info exists ::env(FHT_INPUT)] ? $::env(FHT_INPUT) : "build/signoff"}]
set out_dir   [expr {[info exists ::env(FHT_OUT)] ? $::env(FHT_OUT) : "build/flat_timing"}]
set clocks    [expr {[info exists ::env(FHT_CLOCKS)] ? $::env(FHT_CLOCKS) : "propagated"}]

set kit_corner [dict get {slow SS fast FF} $corner]
set task      [expr {[info exists ::env(FHT_TASK)] ? $::env(FHT_TASK) : "flat"}]
set views_dir [expr {[info exists ::env(FHT_VIEWS)] ? $::env(FHT_VIEWS) : "build/views"}]
set sram_target 40.0
set top cheviot_fht
set partitions {fht_lane fht_stats}

file mkdir $out_dir
set summary_file  $out_dir/$mode-$corner.txt
set paths_file    $out_dir/$mode-$corner.paths.rpt
set boundary_file $out_dir/$mode-$corner.boundary.tsv
set summary {}
set misses  0

proc record {line} {
  puts $line
  lappend ::summary $line
}

proc miss {text} {
  incr ::misses
  record [format "%-6s %-5s MISS  %s" $::mode $::corner $text]
}

proc finish {} {
  set file [open $::summary_file w]
  puts $file [join $::summary \n]
  close $file
  if {$::misses > 0} {
    puts "flat_timing: $::mode $::corner has $::misses misses"
    exit 1
  }
  puts "flat_timing: $::mode $::corner PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set netlists {}
set spefs    {}
foreach level [concat $partitions $top] {
  set netlist $input_dir/$level/layout/final.v
  set spef    $input_dir/$level/parasitics/$kit_corner.spef
  if {[file exists $netlist]} {
    dict set netlists $level $netlist
  } else {
    miss "netlist $netlist is missing"
  }
  if {[file exists $spef]} {
    dict set spefs $level $spef
  } else {
    miss "parasitics $spef are missing"
  }
}
if {[dict size $netlists] < 3} {
  finish
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# SLVT is read only where a netlist holds it.
set vts {RVT LVT}
foreach netlist [dict values $netlists] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {[string first "_ASAP7_75t_SL " $text] >= 0} {
    lappend vts SLVT
    break
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}

# The macro views are typical only, at every corner.
set macros {}
foreach level [concat $partitions $top] {
  set handle [open flow/$level/config.mk]
  set config [read $handle]
  close $handle
  if {[regexp -line {^FHT_MACROS\s*=\s*(.*)$} $config -> names]} {
    lappend macros {*}$names
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Port reference
# ------------------------------------------------------------------------------

# The port budgets count from the register that the top's own sign-off and
# hand-off SDC take: the one nearest the mean arrival at the top's own
# registers, with the partitions as their views. A session of its own finds
# it on the top's netlist, and the flat session pins it.
set reference_file $out_dir/$mode-$corner.reference
if {$task eq "reference" && $clocks ne "propagated"} {
  set handle [open $reference_file w]
  puts $handle "- 0.0"
  close $handle
  exit 0
}
if {$task eq "reference"} {
  foreach level $partitions {
    set view $views_dir/${level}_$corner.lib
    if {![file exists $view]} {
      puts "flat_timing: view $view is missing"
      exit 1
    }
    read_liberty $view
  }
  read_verilog [dict get $netlists $top]
  link_design -no_black_boxes $top
  read_spef [dict get $spefs $top]
  set ::clock_tree_built 1
  read_sdc constraints/$top/$mode.sdc
  set chosen [array names ::clock_arrival::chosen]
  if {[llength $chosen] != 1} {
    puts "flat_timing: $mode $corner: the top's SDC chose [llength $chosen] reference registers, not 1"
    exit 1
  }
  set clock_name [lindex [split [lindex $chosen 0] ,] 0]
  set pin [get_pins [lindex [split [lindex $chosen 0] ,] 1]]
  set handle [open $reference_file w]
  puts $handle [list [get_full_name $pin] [format %.1f [mean_clock_arrival $clock_name]]]
  close $handle
  puts "flat_timing: $mode $corner reference [get_full_name $pin]"
  exit 0
}
if {![file exists $reference_file]} {
  miss "port reference $reference_file is missing"
  finish
}
set handle [open $reference_file]
lassign [string trim [read $handle]] ::fht_port_reference top_mean
close $handle
if {$::fht_port_reference eq "-"} {
  unset ::fht_port_reference
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach level [concat $partitions $top] {
  read_verilog [dict get $netlists $level]
}

# A port that the top connects and a partition lacks means the levels come
# from different builds, and OpenSTA only warns about it.
sta::redirect_string_begin
set link_failed [catch {link_design -no_black_boxes $top} link_error]
set link_report [sta::redirect_string_end]
puts -nonewline $link_report
set link_warnings [regexp -all -inline -line {^Warning.*$} $link_report]
if {[llength $link_warnings] > 0} {
  miss "link gave [llength $link_warnings] warnings, first [lindex $link_warnings 0]"
}
if {$link_failed} {
  miss "link of $top stopped: $link_error"
  finish
}
if {![sta::network_is_linked]} {
  miss "link of $top failed"
  finish
}

set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == fht_lane" *] { get_full_name $cell }]]
set stats [lsort [lmap cell [get_cells -quiet -filter "ref_name == fht_stats" *] { get_full_name $cell }]]
if {[llength $lanes] != 4 || [llength $stats] != 1} {
  miss "the top holds [llength $lanes] lanes and [llength $stats] statistics partitions"
  finish
}
foreach instance [concat $lanes $stats] {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    miss "$instance is linked as a leaf cell, not as its netlist"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The top goes first. Its read_spef clears the network of every top net, so
# it would drop the partition pieces already stitched to the boundary pins.
proc read_parasitics {} {
  if {[dict exists $::spefs $::top]} {
    read_spef [dict get $::spefs $::top]
  }
  foreach instance [concat $::lanes $::stats] {
    set level [get_property [get_cells $instance] ref_name]
    if {[dict exists $::spefs $level]} {
      read_spef -path $instance [dict get $::spefs $level]
    }
  }
}

# The SDC picks the port budgets' reference register from the clock arrivals,
# so the parasitics come first. They are read again after the SDC, since
# OpenSTA times a port load that is set after read_spef wrongly.
read_parasitics

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$top/$mode.sdc
# The SDC's input and output delays count from the pinned reference
# register (-reference_pin). With no timing between the SDC and the second
# read of the parasitics, the first timing after it stopped sta with
# SIGSEGV in all six sessions (R14); the SDC's own search for the reference
# register, which the top's sign-off runs, times the design at this point.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# The reference register's arrival here, beside the mean over the top's own
# registers that chose it and the mean over every register of the flat
# netlist, which the top's sign-off does not see.
foreach clock [expr {[info exists ::fht_port_reference] ? [all_clocks] : {}}] {
  set pin [get_pins $::fht_port_reference]
  record [format "%-6s %-5s %-22s %s at %.1f to %.1f ps, mean of the top's registers %.1f ps, of all registers %.1f ps" \
    $mode $corner "port reference" [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    $top_mean [mean_clock_arrival [get_name $clock]]]
}

# ------------------------------------------------------------------------------
# Partition constraints
# ------------------------------------------------------------------------------

# Every constraint line of a partition SDC must be one that this run takes,
# finds at the top or leaves to the real boundary, so that a line added to a
# partition is never dropped here without notice.
set same_at_top {create_clock set_clock_uncertainty set_timing_derate}
set boundary    {set_driving_cell set_load set_input_delay set_output_delay}
set handled {
  {set collar_select [get_pins -of_objects [get_cells {*.bist_sel_q*}] -filter "direction == output"]}
  {set_case_analysis 1 $collar_select}
  {set_case_analysis 0 $collar_select}
  {set_case_analysis 0 [get_ports dft_test_mode]}
  {set_case_analysis 0 [get_ports dft_scan_en]}
  {set_case_analysis 1 [get_ports rst_n]}
  {set_false_path -from [get_ports {dft_scan_in[*]}]}
  {set_false_path -to [get_ports {dft_scan_out[*]}]}
  {set_false_path -from [get_ports dft_test_mode] -to [get_ports {dft_scan_out[*]}]}
}

set handle [open constraints/$top/$top.sdc]
set top_lines [lmap line [split [read $handle] \n] { string trim $line }]
close $handle

foreach level $partitions {
  set handle [open constraints/$level/$level.sdc]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    set line [string trim $line]
    set command [lindex [split $line] 0]
    if {$command in $same_at_top} {
      if {$line ni $top_lines} {
        miss "$level SDC line differs from the top's: $line"
      }
    } elseif {$command in $boundary} {
      continue
    } elseif {$line in $handled} {
      continue
    } elseif {[regexp {^(set_|create_|group_path|remove_)} $command]
              || [string match "set collar_select*" $line]} {
      miss "$level SDC line is not handled by flat timing: $line"
    }
  }
}

# The collars' own select registers are held as in the partition SDCs. BIST
# holds every CE and WE low for two cycles around a change of the select, and
# a reset clears CE and WE two cycles before the select, so no macro sees a
# select change with an access (Cheviot-FHT Design Review Findings, section
# 2, DR-7 and DR-19). The lane's and statistics partition's own copy of the
# select (bist_sel_q, without a dot) stays timed as at both levels.
set collar_value [dict get {func 1 mbist 0 shift {}} $mode]
if {$collar_value ne ""} {
  foreach instance [concat $lanes $stats] {
    set registers [get_cells -quiet $instance/*.bist_sel_q*]
    if {[llength $registers] == 0} {
      miss "$instance holds no collar select register (*.bist_sel_q*)"
      continue
    }
    set_case_analysis $collar_value [get_pins -of_objects $registers -filter "direction == output"]
    record [format "%-6s %-5s %-22s %s held at %s" $mode $corner "collar select" \
      [join [lmap register $registers { get_full_name $register }]] $collar_value]
  }
}

# The partitions hold their test pins at 0 in func and mbist. Here the top's
# own case analysis must reach every cell behind those pins. A hierarchical
# pin carries no value, so the loads of the partition's port net are read.
if {$mode in {func mbist}} {
  foreach instance [concat $lanes $stats] {
    foreach port {dft_test_mode dft_scan_en} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"]
      set values [lsort -unique [lmap load $loads { sta::pin_sim_logic_value $load }]]
      if {$values ne "0"} {
        miss "$instance/$port reaches its loads as {$values}, where the partition SDC holds it at 0"
      }
    }
  }
}

# The partitions cut their scan ports in func and mbist, which here are pins
# between the levels.
if {$mode in {func mbist}} {
  foreach instance [concat $lanes $stats] {
    foreach pins [list [get_pins -quiet $instance/dft_scan_in*] [get_pins -quiet $instance/dft_scan_out*]] {
      if {[llength $pins] > 0} {
        set_false_path -through $pins
      }
    }
  }
}

# Taken from the partition SDCs: the collar select hold and the scan port
# cuts above. Left to the top: clocks, uncertainty and derates (equal
# lines), the test pins' values (checked above) and rst_n in shift, which
# the top's reset register drives and the top's views time in every mode.
# Port delays, driving cells and loads give way to the real boundary.
record [format "%-6s %-5s %-22s %s" $mode $corner "partition SDCs" \
  "collar select held and scan ports cut in func and mbist, test pins checked, rst_n and the rest left to the top"]

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# Every driver with a load must reach all of its loads through parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set counted 0
set missing {}
set unconnected 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr counted
    continue
  }
  if {$line eq "" || [regexp {^  \S+$} $line]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    miss "report_parasitic_annotation gave an unparsed line: $line"
    continue
  }

  # A top port's pin has no net in OpenSTA, so its net is found by name. A
  # driver that can't be found counts as missing.
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $driver]
  }

  # Clock tree synthesis places dummy loads (clkload*) whose output is left
  # open, so the pin has no net and nothing to annotate.
  if {$pin ne "" && $net eq "NULL" && [get_property $pin direction] eq "output"} {
    incr unconnected
    continue
  }
  if {$net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] == 0} {
    continue
  }
  lappend missing $driver
}
if {$counted != 2} {
  miss "report_parasitic_annotation gave no driver counts"
}
set by_level {}
foreach driver $missing {
  set owner top
  foreach instance [concat $lanes $stats] {
    if {[string match $instance/* $driver]} {
      set owner $instance
    }
  }
  dict incr by_level $owner
}
record [format "%-6s %-5s %-22s %d loaded drivers without full parasitics%s, %d outputs without a net" \
  $mode $corner annotation [llength $missing] [expr {$by_level eq "" ? "" : " ($by_level)"}] $unconnected]
if {[llength $missing] > 0} {
  miss "parasitics miss [llength $missing] loaded drivers, first [lrange $missing 0 4]"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  return [lindex $paths 0]
}

# One summary line for a path, and a miss under its limit.
proc report_path {label path limit {note ""}} {
  if {$path eq ""} {
    miss "$label: no timed path"
    return
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  record [format "%-6s %-5s %-22s %8.1f ps  %s -> %s%s" $::mode $::corner $label $slack $start $end $note]
  if {$slack < $limit} {
    miss [format "%s slack %.1f ps is under %.1f ps" $label $slack $limit]
  }
}

report_checks -path_delay max -digits 1 -format full_clock_expanded -fields {slew cap} > $paths_file
report_checks -path_delay min -digits 1 -format full_clock_expanded -fields {slew cap} >> $paths_file

# Whole design
report_path setup [worst_path max] 0.0
report_path hold  [worst_path min] 0.0

# Hold inside each partition, which the top's own sign-off leaves out
foreach instance [concat $lanes $stats] {
  set cells [get_cells $instance/*]
  report_path "hold $instance" [worst_path min -from $cells -to $cells] 0.0
}

# Functional SRAM paths in every lane placement, into the macros and from
# their read data. The macro timing is an abstract view, so the slack is an
# estimate.
if {$mode eq "func" && $corner eq "slow"} {
  foreach lane $lanes {
    set srams   [get_cells -filter "ref_name =~ fake*" $lane/*]
    set inputs  [get_pins -of_objects $srams -filter "direction == input"]
    set outputs [get_pins -of_objects $srams -filter "direction == output"]
    report_path "sram in $lane"  [worst_path max -to $inputs] $sram_target " (estimate)"
    report_path "sram out $lane" [worst_path max -through $outputs] $sram_target " (estimate)"
  }
}

# ------------------------------------------------------------------------------
# Boundary classes
# ------------------------------------------------------------------------------

# Worst path through the partition pins of each interface class, for
# scripts/boundary_table.py. Every partition port but the clock belongs to
# exactly one class.
set classes {
  mac_in        {fht_lane  {rx_tdata rx_tkeep rx_tlast rx_tvalid rx_tuser tx_tready}}
  mac_out       {fht_lane  {tx_tdata tx_tkeep tx_tlast tx_tvalid}}
  time_of_day   {fht_lane  {tod_time}}
  lane_to_band  {fht_lane  {lane_idle cfgrx_data cfgrx_keep cfgrx_last cfgrx_user cfgrx_valid
                            rsp_req rsp_index rsp_done lat_valid lat_bin err_valid err_flow err_count}}
  band_to_lane  {fht_lane  {divert_en lane_lock rsp_pending rsp_beats rsp_data rsp_keep rsp_last}}
  stats_events  {fht_stats {lat_valid lat_bin err_valid err_flow err_count}}
  configuration {fht_lane  {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_status cfg_rdata}
                 fht_stats {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_status cfg_rdata
                            lanes_idle stats_sweeping}}
  bist          {fht_lane  {bist_sel bist_ce bist_we bist_bg bist_cmp bist_clr bist_addr bist_fail}
                 fht_stats {bist_sel bist_ce bist_we bist_bg bist_cmp bist_clr bist_addr bist_fail}}
  reset         {fht_lane  {rst_n} fht_stats {rst_n}}
  scan_enable   {fht_lane  {dft_scan_en} fht_stats {dft_scan_en}}
  scan_chain    {fht_lane  {dft_scan_in dft_scan_out dft_test_mode}
                 fht_stats {dft_scan_in dft_scan_out dft_test_mode}}
}

# Port names without their bit index
set classified {}
dict for {class members} $classes {
  dict for {level ports} $members {
    foreach port $ports {
      dict lappend classified $level $port
    }
  }
}
foreach instance [concat $lanes $stats] {
  set level [get_property [get_cells $instance] ref_name]
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    set port [regsub {\[\d+\]$} $name ""]
    if {$port ne "clk" && $port ni [dict get $classified $level]} {
      miss "$instance/$port is in no boundary class"
    }
  }
}

# The partition pin that a path crosses, named by the partition's port net,
# and the first leaf pin beyond it with its transition, which the views'
# scalar checks do not see.
proc crossing {path delay} {
  set inside start
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set here ""
    foreach instance [concat $::lanes $::stats] {
      if {[string match $instance/* $name]} {
        set here $instance
      }
    }
    if {$inside ne "start" && $here ne $inside} {
      set edge [expr {$here ne "" ? $pin : $last}]
      set net [get_nets -quiet -of_objects $edge]
      set boundary [expr {$net ne "" ? [get_full_name $net] : "-"}]
      return [list $boundary $name [format %.1f [get_property $pin slew_$delay]]]
    }
    set inside $here
    set last $pin
  }
  return {- - -}
}

set handle [open $boundary_file w]
puts $handle "mode\tcorner\tclass\tcheck\tslack_ps\tstartpoint\tendpoint\tboundary\tcrossing\tslew_ps"
dict for {class members} $classes {
  set pins {}
  dict for {level ports} $members {
    foreach instance [concat $lanes $stats] {
      if {[get_property [get_cells $instance] ref_name] ne $level} {
        continue
      }
      foreach port $ports {
        lappend pins {*}[get_pins -quiet [list $instance/$port $instance/$port\[*\]]]
      }
    }
  }
  foreach {check delay} {setup max hold min} {
    set path [worst_path $delay -through $pins]
    if {$path eq ""} {
      puts $handle [join [list $mode $corner $class $check none - - - - -] \t]
      continue
    }
    puts $handle [join [list $mode $corner $class $check \
      [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] \
      {*}[crossing $path $delay]] \t]
  }
}
close $handle

finish
