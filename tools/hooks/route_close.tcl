# ROUTING REPAIR, THEN TIMING REPAIR ON THE ROUTED TOP
# The global route is left unrepaired at the top (SKIP_INCREMENTAL_REPAIR), so
# setup, hold and slew are mended here on extracted wires: the router's own
# repair_routed_timing resizes and buffers, routes the touched nets again,
# extracts again and takes back rounds that lose. Its repair_design gets
# -case_ports, since test_mode and scan_en, held by case analysis in the
# functional mode, otherwise keep their long unbuffered nets to all four tiles
# (test_mode reached 616 ps of slew against 320 in t14), and keeps 35% of
# each slew limit in hand: the sign-off's extraction found 94 pins over the
# 320 ps limit at SS where the flow's own found 10 (t15), and at 20% still 10
# functional nets up to 404 ps, weak drivers on 100 to 240 um of wire (t17).
source [file join [file dirname [info script]] route_repair.tcl]

set_propagated_clock [all_clocks]
repair_routed_timing -rounds $::env(ROUTE_TIMING_ROUNDS) -more_rounds \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -case_ports -slew_margin 35 -cap_margin 10] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
