# SUPPLY CHECK
# Every supply net must be one connected grid with its pins, or the run stops here.
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning \
    -error_file $::env(REPORTS_DIR)/2_pdn_$net_name.rpt
}

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 903 "$unconnected supply pins are not connected"
}
