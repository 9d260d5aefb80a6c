# PLACEMENT CHECKS
# Any failure below stops the step, so that CI never passes a placement
# whose constraints, macros or supply are wrong.
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# The original SDC is read again with object queries that log empty results.
set ::sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_check_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set found [::sdc_check_COMMAND {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::sdc_misses "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_ORIGINAL)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_check_$command ::$command
}
foreach miss $::sdc_misses {
  puts "constraint matches nothing: $miss"
}
if { [llength $::sdc_misses] > 0 } {
  lappend failures "[llength $::sdc_misses] constraint queries match nothing"
}

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $report
set stream [open $report]
set text [read $stream]
close $stream
# An endpoint that only a set_max_delay times (an asynchronous reset into its
# synchronizer) is listed by check_setup too, so each listed pin is looked up
# again and counts only if no path reaches it.
set untimed {}
foreach line [split $text \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Warning* $name] } {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if { [llength $endpoint] == 0 } {
    set endpoint [get_ports -quiet $name]
  }
  if { [llength $endpoint] == 0 } {
    lappend untimed $name
    continue
  }
  set paths $::env(REPORTS_DIR)/3_unconstrained_path.rpt
  report_checks -path_delay max -to $endpoint -format end > $paths
  set stream [open $paths]
  set path_text [read $stream]
  close $stream
  if { ![regexp {\((MET|VIOLATED)\)} $path_text] } {
    lappend untimed $name
  }
}
if { [llength $untimed] > 0 } {
  puts "unconstrained endpoints: [lrange $untimed 0 19]"
  lappend failures "[llength $untimed] unconstrained endpoints"
}

# MACROS
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr {$i + 1}] } { $j < [llength $macros] } { incr j } {
    set a [lindex $macros $i 1]
    set b [lindex $macros $j 1]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [lindex $macros $i 0] and [lindex $macros $j 0] overlap"
    }
  }
}

# SUPPLY
# Cells added by repair take their supply pins here.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name } message] } {
    lappend failures "supply net $net_name: $message"
  }
}

# LEGAL PLACEMENT
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

# FIGURES
set figures $::env(REPORTS_DIR)/3_place_summary.txt
report_worst_slack -max -digits 1 > $figures
report_tns -max -digits 1 >> $figures
report_worst_slack -min -digits 1 >> $figures
report_tns -min -digits 1 >> $figures
report_design_area >> $figures
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_worst_paths.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} \
  >> $::env(REPORTS_DIR)/3_worst_paths.rpt

# SPARE LISTING
source [file join [file dirname [info script]] spares_listing.tcl]
write_spare_listing $::env(REPORTS_DIR)/3_spares.tsv

write_def $::env(RESULTS_DIR)/3_place.def

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "PLACEMENT CHECK FAILED: $failure"
  }
  utl::error FLW 920 "placement checks failed: [llength $failures]"
}
utl::info FLW 921 "placement checks passed"
