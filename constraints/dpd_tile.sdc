# MODE
# The sign-off names the mode in MODE (func, shift or capture). Synthesis and the flow read this file without it
# and take the functional mode, with the scan inputs timed rather than held (flow_scan): the flow then
# buffers them at the ports and repairs their hold to the first scan flop, which the shift mode judges.
if {![info exists ::MODE]} {
  set ::MODE func
  set flow_scan 1
} else {
  set flow_scan 0
}
if {$::MODE ni {func shift capture}} {
  error "dpd_tile.sdc: unknown MODE $::MODE"
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record and list macros have only a typical view. Their arcs take the kit's own SS/TT and FF/TT cell
# ratios in place of the minimum 10%, so every figure on a macro path is an estimate.
set_timing_derate -early 0.72 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.72 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FUNCTIONAL MODE
if {$::MODE eq "func"} {
  # CLOCK
  set clk_period 937.5
  create_clock -name clk -period $clk_period [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  # CASE ANALYSIS
  # Functional mode holds the scan enable low. The flow leaves it free (flow_scan), so that its port gets a
  # buffer and its tree to the SE pins and the clock gates is built, sized and hold-repaired: the capture
  # mode times it from the port with no hold budget. Its change is given a quarter period after the mean
  # clock edge for setup, and none for hold.
  if {$flow_scan} {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {0.25 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  } else {
    set_case_analysis 0 [get_ports scan_en]
  }
  # Functional mode holds the test mode low.
  set_case_analysis 0 [get_ports test_mode]
  # Scan data are held in functional mode, so no path from scan_in is timed at the core period.
  # The flow times them against the core clock for buffering and hold alone. Their setup is the shift
  # mode's, at 10 ns, so no part of the core period is taken outside.
  if {$flow_scan} {
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {scan_in[*]}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[*]}]
  } else {
    set_case_analysis 0 [get_ports {scan_in[*]}]
  }

  set outside [at_mean_arrival clk]

  # RECORD BROADCAST
  set broadcast [get_ports {rec_valid rec_kind[*] rec_data[*]}]
  set_input_delay {*}$outside -max [expr {0.35 * $clk_period}] $broadcast
  set_input_delay {*}$outside -min 0 $broadcast

  # ACCUMULATE LANES
  set requests [get_ports {acc_valid[*] acc_total[*] acc_slot[*] acc_force[*]}]
  set_output_delay {*}$outside -max [expr {0.85 * $clk_period}] $requests
  set_output_delay {*}$outside -min 0 $requests

  set grant [get_ports {acc_grant[*]}]
  set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] $grant
  set_input_delay {*}$outside -min 0 $grant

  # PASS CONTROL AND RESET
  set control_in [get_ports {rst_n ctl_start}]
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $control_in
  set_input_delay {*}$outside -min 0 $control_in

  set control_out [get_ports {ctl_done ctl_error[*]}]
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $control_out
  set_output_delay {*}$outside -min 0 $control_out

  # SCAN
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
}

# SCAN SHIFT MODE
if {$::MODE eq "shift"} {
  # CLOCK
  set clk_period 10000
  create_clock -name clk -period $clk_period [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  # CASE ANALYSIS
  # Scan shift holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift holds the test mode high.
  set_case_analysis 1 [get_ports test_mode]

  set outside [at_mean_arrival clk]

  # ALL PORTS
  set inputs [get_ports {rst_n rec_valid rec_kind[*] rec_data[*] acc_grant[*] ctl_start scan_in[*]}]
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $inputs
  set_input_delay {*}$outside -min 0 $inputs

  set outputs [get_ports {acc_valid[*] acc_total[*] acc_slot[*] acc_force[*] ctl_done ctl_error[*] scan_out[*]}]
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# SCAN CAPTURE MODE
# The tester shifts a pattern in, lowers scan_en, gives one capture pulse and raises scan_en again, all
# on its slow clock. Capture times the functional paths at the shift clock's 10 ns, and the switch
# between shift and capture: scan_en is held in no way here, so its tree to every scan flop's SE pin and
# to the clock gates' test enable is timed as an input with the shift budget.
if {$::MODE eq "capture"} {
  # CLOCK
  set clk_period 10000
  create_clock -name clk -period $clk_period [get_ports clk]
  set_clock_uncertainty -setup 28 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]

  # CASE ANALYSIS
  # Capture holds the test mode high, as the top does. The tile does not read it.
  set_case_analysis 1 [get_ports test_mode]

  set outside [at_mean_arrival clk]

  # ALL PORTS, THE SCAN ENABLE AMONG THEM
  set inputs [get_ports {rst_n rec_valid rec_kind[*] rec_data[*] acc_grant[*] ctl_start scan_in[*] scan_en}]
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $inputs
  set_input_delay {*}$outside -min 0 $inputs

  set outputs [get_ports {acc_valid[*] acc_total[*] acc_slot[*] acc_force[*] ctl_done ctl_error[*] scan_out[*]}]
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $outputs
  set_output_delay {*}$outside -min 0 $outputs
}
