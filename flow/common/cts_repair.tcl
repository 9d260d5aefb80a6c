# TIMING REPAIR ON THE BUILT TREE
# The port delays count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands, so they are read again here.
# The levels put their memories' clock buffers in before this, so that the
# repair times the tree as it stays. With the top's banks still on a node of
# the tree that also drives buffers below it (t34), the crossbar's registers
# were clocked 37 ps late during the repair, and about 2,000 hold buffers went
# onto the tiles' outputs that the finished tree did not need.
set ::clock_tree_built 1
read_sdc $::env(SDC_ORIGINAL)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# FIGURES
set figures $::env(REPORTS_DIR)/4_cts_summary.txt
report_worst_slack -max -digits 1 > $figures
report_tns -max -digits 1 >> $figures
report_worst_slack -min -digits 1 >> $figures
report_tns -min -digits 1 >> $figures
report_clock_skew -digits 1 >> $figures
report_design_area >> $figures
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_worst_paths.rpt
report_checks -path_delay max -group_path_count 2 -sort_by_slack -fields {fanout capacitance slew} \
  >> $::env(REPORTS_DIR)/4_worst_paths.rpt
