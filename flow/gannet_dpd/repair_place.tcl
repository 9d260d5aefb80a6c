# PORTS HELD BY CASE ANALYSIS
# The functional constraints hold test_mode at 0, and repair_design leaves the
# nets of such ports as they are. At the top test_mode runs to all four tiles
# and both reset synchronizers, and reached 616 ps of slew against a 320 ps
# limit (t14), so its net is repaired with the case analysis lifted.
set held_ports [get_ports test_mode]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports

source $::env(COMMON_FLOW_DIR)/repair_place.tcl
