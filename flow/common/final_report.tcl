# PARASITICS AT EACH CORNER
# The stock report reads the SPEF once for both corners, which left the fast
# corner's hold a few ps off the sign-off's. It is read again for each corner.
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 940 "no extracted parasitics in $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# FIGURES
set figures $::env(REPORTS_DIR)/6_final_summary.txt
close [open $figures w]
foreach corner $::env(CORNERS) {
  set paths $::env(REPORTS_DIR)/6_worst_paths_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end > $paths
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $paths
  report_checks -scenes $corner -path_delay max -group_path_count 1 -fields {fanout capacitance slew} >> $paths
  report_checks -scenes $corner -path_delay min -group_path_count 1 -fields {fanout capacitance slew} >> $paths
  foreach check {max_delay min_delay recovery removal clock_gating_setup clock_gating_hold} {
    set stream [open $figures a]
    puts $stream "$corner $check"
    close $stream
    report_check_types -scenes $corner -format slack_only -$check >> $figures
  }
}
report_worst_slack -max -digits 1 >> $figures
report_tns -max -digits 1 >> $figures
report_worst_slack -min -digits 1 >> $figures
report_tns -min -digits 1 >> $figures
report_clock_skew -digits 1 >> $figures
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $figures
report_design_area >> $figures

# SPARE LISTING
source [file join [file dirname [info script]] spares_listing.tcl]
write_spare_listing $::env(REPORTS_DIR)/6_spares.tsv
