# ==============================================================================
# check_supply.tcl
# Fails the flow on an unconnected supply
# ==============================================================================

# Standard cells are not placed yet, so only macros and taps are judged here.
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    utl::error FLW 2 "check_supply: $supply fails the grid check: $message"
  }
}
