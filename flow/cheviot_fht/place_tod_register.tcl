# ==============================================================================
# place_tod_register.tcl
# Puts the time-of-day pin register at the channel foot
# ==============================================================================

# Global placement leaves the pin register anywhere on the line between its
# pins and the trunk register, and an exclusive fence of this size makes it
# diverge (GPL-0304). The 80 flops are therefore set in rows at the foot of
# the centre channel, in bit order under their pins, and detailed placement
# legalises them. Names keep the escaped brackets of the netlist.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo  [expr {2 * $units}]
set row   [expr {round(0.27 * $units)}]

foreach inst [$block getInsts] {
  switch [$inst getName] {
    u_lane1 { set west [expr {[[$inst getBBox] xMax] + $halo}] }
    u_lane2 { set east [expr {[[$inst getBBox] xMin] - $halo}] }
  }
}
set south [[[$block findInst u_lane1] getBBox] yMin]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tod\.tod_pin_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    lappend flops [list $bit $inst]
  }
}
if {[llength $flops] != 80} {
  utl::error FLW 40 "place_tod_register: [llength $flops] time-of-day pin flops found, 80 expected"
}

set x $west
set y $south
foreach entry [lsort -integer -index 0 $flops] {
  set inst  [lindex $entry 1]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $east} {
    set x $west
    incr y $row
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x $width
}
utl::info FLW 41 [format "place_tod_register: 80 flops in %.2f um of the centre channel foot" \
  [expr {double($y + $row - $south) / $units}]]

# Port buffers
# Global placement put the time-of-day port buffers beside the trunk
# register in the band, 170 um from their pins, before the flops moved here.
# They go into the rows below the flops, in bit order, so that each pin,
# buffer and flop stand within a few microns.
set x $west
set y [expr {$south - $row}]
set buffers 0
foreach entry [lsort -integer -index 0 $flops] {
  set bit [lindex $entry 0]
  set port [$block findBTerm "tod_time\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 42 "place_tod_register: no net on port tod_time\[$bit\]"
  }
  foreach load [[$port getNet] getITerms] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $east} {
      set x $west
      incr y -$row
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
    incr buffers
  }
}
utl::info FLW 43 "place_tod_register: $buffers time-of-day port buffers below the flops"

# Buffers that global placement put between the port buffers and the
# registers' first places come out (tod_bypass.tcl).
source [file join [file dirname [info script]] tod_bypass.tcl]
fht_tod_bypass
