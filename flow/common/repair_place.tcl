# FANOUT BOUND
# The scan enable and the resets reach thousands of flops. A fanout bound has
# repair_design finish their buffer trees, since the constraints hold scan_en
# constant and leave its tree to no timing check.
set_max_fanout 48 [current_design]
repair_design_helper

# SETUP REPAIR AT PLACEMENT
# Placement is where the floorplan is judged, so setup is repaired here on
# the placed wires instead of first after the clock tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
