# ==============================================================================
# fht_lane.sdc
# Lane partition constraints shared by all modes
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
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The case analysis sits on the collars' own select register, which drives
# the collar muxes, so the select's way in from bist_sel is timed as any
# other register path. Synthesis merges the collars' equal registers into
# one, whose only output is inverted (QN), so the pin is held at the
# opposite value.
set collar_select [get_pins -of_objects [get_cells {*.bist_sel_q*}] -filter "direction == output"]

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
    # BIST holds every CE and WE low around a change of the collar select, so the collars stay on the functional side.
    set_case_analysis 1 $collar_select
  }
  mbist {
    # Test logic is held off while BIST runs at the core clock.
    set_case_analysis 0 [get_ports dft_test_mode]
    # Scan shift is held off while BIST runs at the core clock.
    set_case_analysis 0 [get_ports dft_scan_en]
    # BIST holds every CE and WE low around a change of the collar select, so the collars stay on the BIST side.
    set_case_analysis 0 $collar_select
  }
  view {
    # The timing views for the top leave the test pins free, so that the
    # scan inputs and dft_test_mode keep their checks and the gated scan
    # outputs their clock-to-output arcs; the top's modes hold the pins. With
    # them held here the views gave those pins no arc at all, and the top
    # saw every partition scan output as unclocked (R07). The collar select
    # stays on the functional side as in func.
    set_case_analysis 1 $collar_select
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

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# In shift every port has the test budget, otherwise each interface has its own.
proc port_budget {budget} {
  if {$::fht_mode eq "shift"} { return 2500 }
  return $budget
}

set mac_input  [port_budget 410]
set mac_output [port_budget 360]
set partition  [port_budget [expr {0.65 * $clock_period}]]
set test       [port_budget 2500]

# The flow times the test pins at the core clock, arriving with the mean
# clock edge, so that repair buffers the scan enable tree without chasing a
# budget that only shift, at 5 ns, has to meet.
if {$fht_mode eq "flow"} {
  set test 0
}

# MAC transmit
set tx_data [get_ports {tx_tdata[*] tx_tkeep[*] tx_tlast tx_tvalid}]
set_output_delay {*}$outside -max $mac_output $tx_data
set_output_delay {*}$outside -min 0           $tx_data

# tx_tready enables the transmit port register and skid control in the cycle it arrives.
# That leaves 941 - 410 - 28 = 503 ps inside the lane for its fan-out tree.
set_input_delay {*}$outside -max $mac_input [get_ports tx_tready]
set_input_delay {*}$outside -min 0          [get_ports tx_tready]

# MAC receive
set rx_data [get_ports {rx_tdata[*] rx_tkeep[*] rx_tlast rx_tvalid rx_tuser}]
set_input_delay {*}$outside -max $mac_input $rx_data
set_input_delay {*}$outside -min 0          $rx_data

# Top-level registers
set top_inputs [get_ports {
  rst_n tod_time[*] divert_en lane_lock
  cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
  rsp_pending rsp_beats[*] rsp_data[*] rsp_keep[*] rsp_last
  bist_sel bist_ce bist_we bist_bg bist_cmp bist_clr bist_addr[*]
}]
set top_outputs [get_ports {
  lane_idle
  cfg_ack cfg_status[*] cfg_rdata[*]
  cfgrx_valid cfgrx_data[*] cfgrx_keep[*] cfgrx_last cfgrx_user
  rsp_req rsp_index[*] rsp_done
  lat_valid lat_bin[*] err_valid err_flow[*] err_count[*]
  bist_fail[*]
}]
set_input_delay  {*}$outside -max $partition $top_inputs
set_input_delay  {*}$outside -min 0          $top_inputs
set_output_delay {*}$outside -max $partition $top_outputs
set_output_delay {*}$outside -min 0          $top_outputs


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
