# ==============================================================================
# scan_replace.tcl
# Replaces every flop with its scan twin
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm dft_scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block dft_scan_en]
  [$block findBTerm dft_scan_en] connect $scan_enable
}

# ASAP7 scan flops have no asynchronous pins, and DFFHQx4 is kept out by
# DONT_USE_CELLS, so every flop here has a twin with D, CLK and QN.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name    [$inst getName]
  set clock   [[$inst findITerm CLK] getNet]
  set data    [[$inst findITerm D] getNet]
  set output  [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  # The chains are stitched later. Until then SI shares the D net, which adds
  # its pin load and no new path.
  [$scan findITerm SI]  connect $data
  incr replaced
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr remaining }
}
if {$remaining > 0} {
  utl::error FLW 1 "scan_replace: $remaining flops have no scan twin"
}
puts "scan_replace: $replaced flops replaced by scan flops"
