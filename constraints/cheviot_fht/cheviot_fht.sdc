# ==============================================================================
# cheviot_fht.sdc
# Top-level constraints shared by all modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

if {$fht_mode eq "shift"} {
  set clock_name   scan_clk
  set clock_period 5000
} else {
  set clock_name   core_clk
  set clock_period 941
}

create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro views are typical only, so they carry twice the cell derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The collars stand in the partitions, whose constraints hold their select
# registers by case analysis. The top's copies of the select (the BIST
# controller's register and the band register) are timed as any other
# register path.
switch $fht_mode {
  flow {
    # The physical flow holds no test pin, so that repair buffers the scan
    # enable tree and sees the paths of every mode at the core clock.
  }
  func {
    # Test logic is held off in functional operation.
    set_case_analysis 0 [get_ports dft_test_mode]
    # Scan shift is held off in functional operation.
    set_case_analysis 0 [get_ports dft_scan_en]
  }
  mbist {
    # Test logic is held off while BIST runs at the core clock.
    set_case_analysis 0 [get_ports dft_test_mode]
    # Scan shift is held off while BIST runs at the core clock.
    set_case_analysis 0 [get_ports dft_scan_en]
  }
  shift {
    # dft_test_mode is left free: OpenSTA passes no clock edge through an ICG
    # whose SE is held at 1, which would leave every gated register untimed.
    # Both legs of every test mux are then timed at the scan clock.
    # Reset is held inactive during scan.
    set_case_analysis 1 [get_ports rst_n]
  }
}

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# The partition views carry no transition limit on their pins, and band nets
# reached the lanes with 365 to 2,119 ps edges (R06, flat timing), which a
# view times at its ideal input edge. The cells' 320 ps limit is set for the
# whole design, so that repair buffers those nets.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Flat timing names the register that the top's sign-off takes (the one
# nearest the mean arrival at the top's own registers), because its netlist
# also holds every partition register, whose later arrivals move the mean.
if {[info exists ::fht_port_reference]} {
  set outside [list -clock $clock_name -reference_pin [get_pins $::fht_port_reference]]
} else {
  set outside [at_mean_arrival $clock_name]
}

# In shift every port has the test budget, otherwise each interface has its own.
proc port_budget {budget} {
  if {$::fht_mode eq "shift"} { return 2500 }
  return $budget
}

set mac_input  [port_budget 380]
set mac_output [port_budget 330]
set time_input [port_budget 470]
set reset      [port_budget 380]
set test       [port_budget 2500]

# The flow times the test pins at the core clock, arriving with the mean
# clock edge, so that repair buffers the scan enable tree without chasing a
# budget that only shift, at 5 ns, has to meet.
if {$fht_mode eq "flow"} {
  set test 0
}

# MAC transmit
set tx_data [get_ports {tx?_tdata[*] tx?_tkeep[*] tx?_tlast tx?_tvalid}]
set_output_delay {*}$outside -max $mac_output $tx_data
set_output_delay {*}$outside -min 0           $tx_data

# txN_tready enables the lane's transmit port register and skid control in the
# cycle it arrives. With the 30 ps stub to the lane it leaves 941 - 410 - 28 = 503 ps
# inside the lane for its fan-out tree.
set_input_delay {*}$outside -max $mac_input [get_ports {tx?_tready}]
set_input_delay {*}$outside -min 0          [get_ports {tx?_tready}]

# MAC receive
set rx_data [get_ports {rx?_tdata[*] rx?_tkeep[*] rx?_tlast rx?_tvalid rx?_tuser}]
set_input_delay {*}$outside -max $mac_input $rx_data
set_input_delay {*}$outside -min 0          $rx_data

# Time of day
set_input_delay {*}$outside -max $time_input [get_ports {tod_time[*]}]
set_input_delay {*}$outside -min 0           [get_ports {tod_time[*]}]

# Reset
set_input_delay {*}$outside -max $reset [get_ports rst_n]
set_input_delay {*}$outside -min 0      [get_ports rst_n]

# Test pins
set test_inputs [get_ports {dft_scan_en dft_test_mode dft_scan_in[*]}]
set_input_delay  {*}$outside -max $test $test_inputs
set_input_delay  {*}$outside -min 0     $test_inputs
set_output_delay {*}$outside -max $test [get_ports {dft_scan_out[*]}]
set_output_delay {*}$outside -min 0     [get_ports {dft_scan_out[*]}]

# ------------------------------------------------------------------------------
# Scan ports outside shift
# ------------------------------------------------------------------------------

# The scan ports keep their shift budgets, which exceed the core period. The
# timer ignores the scan flops' SE condition on the SI checks, so the port
# paths are cut in the modes that hold dft_scan_en low.

# The chains are stitched in the physical flow, so before that the scan
# inputs drive nothing and the cuts would match no path.
set scan_loads 0
foreach port [get_ports {dft_scan_in[*]}] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net ne ""} {
    incr scan_loads [llength [get_pins -quiet -of_objects $net]]
  }
}

if {$fht_mode in {func mbist} && $scan_loads > 0} {
  # No register captures SI while dft_scan_en is low, which the equivalence
  # check shows with the scan enable held low.
  set_false_path -from [get_ports {dft_scan_in[*]}]
}

# Each chain leaves through a gate that dft_test_mode opens, so the scan
# outputs hold 0 in func and mbist and need no cut there. In shift the gate
# makes a path from dft_test_mode straight to the scan outputs, but the pin
# is held for a whole test session and never changes within a shift cycle,
# which the scan shift testbench asserts.
if {$fht_mode eq "shift" && $scan_loads > 0} {
  set_false_path -from [get_ports dft_test_mode] -to [get_ports {dft_scan_out[*]}]
}

# The partition views are written with the test pins free, so that their
# scan outputs keep a clock-to-output arc and their scan inputs and
# dft_test_mode their checks for the shift mode. Inside each partition the
# scan outputs pass the same dft_test_mode gate as the top's own chains, so
# with dft_test_mode held at 0 they hold 0 as well, which the views cannot
# show; the netlist run of the assembled top (make netlist-idle) checks all
# of them at 0 under traffic.
# In the flow every path is timed at the core clock. The partitions' scan
# enable and test mode pins now have the views' setup checks, which include
# each partition's own scan enable tree, and their scan outputs a
# clock-to-output arc through the partition's tree. Sign-off times these
# only in shift at the 5 ns scan clock and holds them constant in func and
# mbist, so at the core clock they missed by up to 255 ps (scan enable into
# u_lane3 at global route) and 70 ps (u_lane scan outputs to the top's scan
# output ports in the ECO), and no repair could mend them (R08). The flow
# leaves their setup out; their hold stays in, so that hold repair sees the
# same check as shift, and repair_design still buffers the top's scan enable
# tree by slew and capacitance.
if {$fht_mode eq "flow"} {
  set partition_test_pins [get_pins -quiet {u_lane*/dft_scan_en u_lane*/dft_test_mode u_stats/dft_scan_en u_stats/dft_test_mode}]
  set partition_scan_outs [get_pins -quiet {u_lane*/dft_scan_out[*] u_stats/dft_scan_out[*]}]
  if {[llength $partition_test_pins] == 0 || [llength $partition_scan_outs] == 0} {
    error "cheviot_fht.sdc: no partition test pins or scan outputs found"
  }
  # Flow only: scan enable and test mode are timed at 5 ns in shift alone.
  set_false_path -setup -to $partition_test_pins
  # A macro's output pin is no startpoint, so the cut names it as a through
  # point. Flow only: the partition scan outputs are timed in shift alone.
  set_false_path -setup -through $partition_scan_outs
}

if {$fht_mode in {func mbist}} {
  set partition_scan_outputs [get_pins -quiet {u_lane*/dft_scan_out[*] u_stats/dft_scan_out[*]}]
  if {[llength $partition_scan_outputs] == 0} {
    error "cheviot_fht.sdc: no partition scan output pins found"
  }
  # Partition scan outputs hold 0 while dft_test_mode is 0 (see above).
  set_case_analysis 0 $partition_scan_outputs
}
