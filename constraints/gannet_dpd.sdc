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
  error "gannet_dpd.sdc: unknown MODE $::MODE"
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have only a typical view. Their arcs take the kit's own SS/TT and FF/TT cell ratios in
# place of the minimum 10%, so every figure on a bank path is an estimate.
set_timing_derate -early 0.72 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.45 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN CHAINS
# The last chain holds the APB domain and runs on apb_pclk. The others run on clk.
set apb_chain 39
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# FUNCTIONAL MODE
if {$::MODE eq "func"} {
  # CLOCKS
  set clk_period 937.5
  create_clock -name clk -period $clk_period [get_ports clk]
  set apb_period 10000
  create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
  set_clock_uncertainty -setup 28 [get_clocks {clk apb_pclk}]
  set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

  # HOLD MARGIN OF THE FLOW
  # The flow's margin for the difference between its wires and the sign-off's extraction stands here
  # as 8 ps more hold uncertainty, and its repairs are given a margin just under zero. With a margin of
  # zero or more the repair also pads every endpoint that meets hold narrowly, for coupling and
  # variation that the sign-off's 5% OCV and 8 ps already cover: on t35 that put 1,132 buffers onto the
  # tiles' outputs at the routed stage alone, and the sign-off then read those paths at 45 ps or more.
  if {$flow_scan} {
    set_clock_uncertainty -hold 16 [get_clocks {clk apb_pclk}]
  }
  # Every input on clk is repaired for hold 30 ps beyond its budget in the flow (core_in_hold below).
  # Timed flat across the hierarchy, the tiles' registers join the mean clock arrival and move the
  # reference edge of these budgets 40 to 80 ps earlier than with the tiles as timing views. With
  # the repair's own padding off, t40 missed hold flat on scan_en and scan_in paths into the spine (up
  # to 20.9 ps in capture at SS, where the sign-off read at least +18.5 ps); t41, with the margin on
  # the scan inputs alone, on out_ready (6.4 ps at FF); and t42, with out_ready's as well, on the
  # particle input at 20 ps (3.0 ps at FF) and on rst_n into the core reset's first stage in the test
  # modes (17.8 ps at FF). The sign-off's modes keep the budgets as written.
  set core_in_hold [expr {$flow_scan ? -30 : 0}]

  # GRANT PATHS
  # The arbitration ECO puts its mask on the paths from the tiles' acc_* outputs through the arbiters
  # to the grant registers, about 22 ps on release 1.1's layout (e7). Once the tree stands the flow
  # repairs the arbiters' and grant registers 20 ps beyond the other registers, so that the base keeps
  # at least 35 ps there. The sign-off's modes never take this branch.
  if {$flow_scan && [info exists ::clock_tree_built]} {
    set grant_clocks [get_pins -quiet {u_crossbar.lane_grant*/CLK u_arb_*/CLK}]
    if {[llength $grant_clocks] == 0} {
      error "gannet_dpd.sdc: no arbiter or grant register clock pins"
    }
    set_clock_uncertainty -setup 48 $grant_clocks
  }

  # CASE ANALYSIS
  # Functional mode holds the scan enable low, and the test mode low, which also takes out the reset
  # bypass. Synthesis and the flow leave both free (flow_scan): held constant, their nets to every
  # scan flop, clock gate, reset bypass and tile were left unbuffered by the flow's repair, and the
  # sign-off found 79 pins over the 320 ps slew limit at SS on them and on the gates behind them (t17).
  # The sign-off's modes hold them, so they have no budget there. The flow gives them one of its own,
  # a change a quarter period after the mean port-register edge, so that every scan enable pin stays
  # constrained and their trees are built and sized at the core period. A change of both at the edge
  # itself (a first try of t18) gave 1,750 hold misses from the late-clocked registers, and the hold
  # buffers that went onto the shared reset and enable logic cost the functional paths 160 ps.
  # scan_en's earliest change is at the edge, as the capture mode times it: with it a quarter period
  # late, nothing held its tree back, and three SE pins missed hold in capture by up to 9 ps at FF (t27).
  # test_mode, which the reset bypass shares with the functional resets, keeps the quarter period.
  if {$flow_scan} {
    set static_change [expr {0.25 * $clk_period}]
    set_input_delay {*}[at_mean_arrival clk] -max $static_change [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk] -min $static_change [get_ports test_mode]
    set_input_delay {*}[at_mean_arrival clk] -min $core_in_hold [get_ports scan_en]
    # A tile's scan_en arc holds the tile's own enable tree, which the tile times at the shift clock only.
    # At the core period it missed by 377 ps (run t24), and repair would go into a path that no mode
    # times at that period: the capture mode times it at 10 ns.
    set_false_path -to [get_pins {u_tile_*/scan_en}]
  } else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  # Scan data are held in functional mode, so no path from scan_in is timed at the core period.
  # The flow times them against their chain's clock for buffering and hold alone. Their setup is the
  # shift mode's, at 10 ns, so no part of the core period is taken outside.
  if {$flow_scan} {
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports $core_scan_in]
    set_input_delay {*}[at_mean_arrival clk] -min $core_in_hold [get_ports $core_scan_in]
    set_input_delay {*}[at_mean_arrival apb_pclk] -max 0 [get_ports "scan_in\[$apb_chain\]"]
    set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports "scan_in\[$apb_chain\]"]
  } else {
    set_case_analysis 0 [get_ports {scan_in[*]}]
  }

  set outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival apb_pclk]

  # PARTICLE INPUT
  set particle_in [get_ports {in_valid in_data[*] in_mask[*] in_list in_last}]
  set_input_delay {*}$outside -max 375 $particle_in
  # Its flat hold margin was first 20 ps in the flow: 20 of these inputs to the distributor had missed
  # hold flat by up to 1.3 ps at FF (t28), where the flow and the sign-off read at least +12 ps.
  set_input_delay {*}$outside -min $core_in_hold $particle_in
  set_output_delay {*}$outside -max 375 [get_ports in_ready]
  set_output_delay {*}$outside -min 0 [get_ports in_ready]

  # FORCE OUTPUT
  set force_out [get_ports {out_valid out_data[*] out_last}]
  set_output_delay {*}$outside -max 469 $force_out
  set_output_delay {*}$outside -min 0 $force_out
  set_input_delay {*}$outside -max 469 [get_ports out_ready]
  set_input_delay {*}$outside -min $core_in_hold [get_ports out_ready]

  # APB
  set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}$apb_outside -max 4500 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in

  set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
  set_output_delay {*}$apb_outside -max 4500 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out

  # SCAN
  # A tile's scan_out may take half the period inside the tile, so the top leaves a quarter outside.
  set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports $core_scan_out]
  set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]
  set_output_delay {*}$apb_outside -max 4500 [get_ports "scan_out\[$apb_chain\]"]
  set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

  # RESETS
  # rst_n is asserted asynchronously and reaches only the first stage of the core reset synchronizer in
  # this mode. Its release must land within one core period, and it has no hold relation to clk.
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # apb_presetn is asserted asynchronously and reaches only the first stage of the APB reset
  # synchronizer. Its release must land within one APB period, and it has no hold relation to apb_pclk.
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
  # In shift and capture both resets bypass their synchronizers and are timed for hold from the mean
  # clock arrival; with no hold check here, rst_n reached the synchronizer's first stage 9 ps early at
  # FF in those modes (t27). The flow therefore times their hold as those modes do, while the sign-off's
  # functional mode has no hold relation for them.
  if {$flow_scan} {
    set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival clk] -min $core_in_hold [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival apb_pclk] -max 0 [get_ports apb_presetn]
    set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]
  } else {
    set_false_path -hold -from [get_ports rst_n]
    set_false_path -hold -from [get_ports apb_presetn]
  }

  # CLOCK CROSSINGS
  # From apb_pclk to clk cross the commit request, the APB reset's register and the commit holding
  # registers. The core copies the holding registers only after the request has passed its two-flop
  # synchronizer, so the data must settle within one core period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

  # From clk to apb_pclk cross the commit acknowledge and the status snapshot. The snapshot is held
  # until its request has passed the two-flop synchronizer on apb_pclk, so the data must settle within
  # one APB period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}

# SCAN SHIFT MODE
if {$::MODE eq "shift"} {
  # CLOCKS
  set clk_period 10000
  create_clock -name clk -period $clk_period [get_ports clk]
  set apb_period 10000
  create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
  set_clock_uncertainty -setup 28 [get_clocks {clk apb_pclk}]
  set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

  # CASE ANALYSIS
  # Scan shift holds the scan enable high.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift holds the test mode high, so both resets bypass their synchronizers and act as
  # synchronous inputs of their domains.
  set_case_analysis 1 [get_ports test_mode]

  set outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival apb_pclk]

  # CORE PORTS
  set core_in [get_ports [list rst_n in_valid {in_data[*]} {in_mask[*]} in_list in_last out_ready {*}$core_scan_in]]
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_in
  set_input_delay {*}$outside -min 0 $core_in

  set core_out [get_ports [list in_ready out_valid {out_data[*]} out_last {*}$core_scan_out]]
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_out
  set_output_delay {*}$outside -min 0 $core_out

  # APB PORTS
  # The APB side runs at its functional 10 ns in shift too, so its ports keep the functional budgets of
  # 4.5 ns each way, which leave room for the access phase's path from apb_penable to apb_pslverr.
  set apb_in [get_ports [list apb_presetn apb_psel apb_penable apb_pwrite {apb_paddr[*]} {apb_pwdata[*]}]]
  set_input_delay {*}$apb_outside -max 4500 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in

  set apb_out [get_ports [list {apb_prdata[*]} apb_pready apb_pslverr]]
  set_output_delay {*}$apb_outside -max 4500 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out

  # APB SCAN CHAIN
  set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports "scan_in\[$apb_chain\]"]
  set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
  set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports "scan_out\[$apb_chain\]"]
  set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

  # CLOCK CROSSINGS
  # From apb_pclk to clk cross the commit request, the APB reset's register and the commit holding
  # registers. The core copies the holding registers only after the request has passed its two-flop
  # synchronizer, so the data must settle within one core period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

  # From clk to apb_pclk cross the commit acknowledge and the status snapshot. The snapshot is held
  # until its request has passed the two-flop synchronizer on apb_pclk, so the data must settle within
  # one APB period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}

# SCAN CAPTURE MODE
# The tester shifts a pattern in, lowers scan_en, gives one capture pulse on each clock and raises
# scan_en again, all on its slow clocks. Capture times the functional paths at the shift clocks' 10 ns,
# with the resets bypassing their synchronizers, and the switch between shift and capture: scan_en is
# held in no way here, so its tree to every scan flop's SE pin, to the clock gates' test enable and to
# the tiles' scan_en is timed as an input of both clock domains with the shift budget.
if {$::MODE eq "capture"} {
  # CLOCKS
  set clk_period 10000
  create_clock -name clk -period $clk_period [get_ports clk]
  set apb_period 10000
  create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
  set_clock_uncertainty -setup 28 [get_clocks {clk apb_pclk}]
  set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

  # CASE ANALYSIS
  # Capture holds the test mode high, so both resets bypass their synchronizers and act as synchronous
  # inputs of their domains.
  set_case_analysis 1 [get_ports test_mode]

  set outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival apb_pclk]

  # SCAN ENABLE
  # One tester edge feeds the enable pins of both domains, so it is timed against each clock.
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports scan_en]

  # CORE PORTS
  set core_in [get_ports [list rst_n in_valid {in_data[*]} {in_mask[*]} in_list in_last out_ready {*}$core_scan_in]]
  set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_in
  set_input_delay {*}$outside -min 0 $core_in

  set core_out [get_ports [list in_ready out_valid {out_data[*]} out_last {*}$core_scan_out]]
  set_output_delay {*}$outside -max [expr {0.5 * $clk_period}] $core_out
  set_output_delay {*}$outside -min 0 $core_out

  # APB PORTS
  # As in shift, the APB ports keep their functional budgets of 4.5 ns each way.
  set apb_in [get_ports [list apb_presetn apb_psel apb_penable apb_pwrite {apb_paddr[*]} {apb_pwdata[*]}]]
  set_input_delay {*}$apb_outside -max 4500 $apb_in
  set_input_delay {*}$apb_outside -min 0 $apb_in

  set apb_out [get_ports [list {apb_prdata[*]} apb_pready apb_pslverr]]
  set_output_delay {*}$apb_outside -max 4500 $apb_out
  set_output_delay {*}$apb_outside -min 0 $apb_out

  # APB SCAN CHAIN
  set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports "scan_in\[$apb_chain\]"]
  set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
  set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports "scan_out\[$apb_chain\]"]
  set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

  # CLOCK CROSSINGS
  # From apb_pclk to clk cross the commit request, the APB reset's register and the commit holding
  # registers. The core copies the holding registers only after the request has passed its two-flop
  # synchronizer, so the data must settle within one core period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

  # From clk to apb_pclk cross the commit acknowledge and the status snapshot. The snapshot is held
  # until its request has passed the two-flop synchronizer on apb_pclk, so the data must settle within
  # one APB period. The clocks are asynchronous, so no hold check applies.
  set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}
