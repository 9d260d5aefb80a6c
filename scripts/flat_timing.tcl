# INPUTS
# Lists are separated by spaces. BLOCK_SPEF, BLOCK_INSTANCES and BLOCK_SDC are left empty for one level alone.
proc setting {name args} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "$name is not set"
}

set liberty [setting LIBERTY]
set netlists [setting NETLISTS]
set design [setting DESIGN]
set spef [setting SPEF]
set sdc [setting SDC]
set mode [setting MODE]
set corner [setting CORNER]
set block_instances [setting BLOCK_INSTANCES {}]
set block_spef [setting BLOCK_SPEF {}]
set block_sdc [setting BLOCK_SDC {}]

set files [concat $liberty $netlists [list $spef $sdc]]
if {[llength $block_instances]} {
  lappend files $block_spef $block_sdc
}
if {[info exists extra_inputs]} {
  lappend files {*}$extra_inputs
}
set missing [lmap file $files { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
  puts "FAIL missing input: [join $missing {, }]"
  exit 1
}

# DESIGN
# The kit's Liberty gives timing groups on some output pins, which sta reports once a cell (Warning 1212).
suppress_msg 1212
foreach file $liberty {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design $design

foreach instance $block_instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    error "$design has no instance $instance"
  }
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "$instance ([get_property $cell ref_name]) holds no cells: its netlist was not linked"
  }
}

# PARASITICS
read_spef $spef
foreach instance $block_instances {
  read_spef -path $instance $block_spef
}

# A driver with no loads (a spare tie cell, an unused carry) has no net in the SPEF and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "no parasitic annotation report: $annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}

# CONSTRAINTS
# The top's constraints derate only its own macros that have a typical view alone. The tile's macros take
# the same derates as in the tile's own constraints, read from there.
set block_derates 0
if {[llength $block_instances]} {
  set channel [open $block_sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
      eval $line
      incr block_derates
    }
  }
  close $channel
  if {$block_derates == 0} {
    error "$block_sdc has no macro derates (set_timing_derate on get_lib_cells)"
  }
}

# The tree is built, so the procs that the SDC sources counts port budgets from the registers' mean clock
# arrival, as the sign-off does.
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Registers that no clock reaches are not timed, so they are counted and judged.
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set unclocked [lmap pin [all_registers -clock_pins] {
  if {[dict exists $clocked [get_full_name $pin]]} continue
  get_full_name $pin
}]

if {[info exists design_only]} {
  return
}

# REPORT
set report [setting REPORT]
set path_count [setting PATH_COUNT 20]
close [open $report w]

proc note {args} {
  set channel [open $::report a]
  puts $channel [join $args]
  close $channel
}

proc figure {name value} {
  note FIGURE $name $value
}

note "FLAT TIMING $design mode $mode corner $corner"

note "\nSECTION inputs"
foreach file $files {
  note " " $file
}
foreach instance $block_instances {
  note " " $block_spef read at $instance
}
note "  macro derates taken from the block's constraints: $block_derates"

note "\nSECTION annotation"
figure unannotated_drivers [llength $unannotated]
foreach name [lrange $unannotated 0 19] {
  note " " $name
}
figure unclocked_registers [llength $unclocked]
foreach name [lrange $unclocked 0 19] {
  note " " $name
}

# SLACK
note "\nSECTION slack"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {abs($worst) > 1e20} {
    error "no constrained $check path in mode $mode"
  }
  set total [total_negative_slack -$side]
  figure ${check}_wns_ps [format %.2f $worst]
  figure ${check}_tns_ps [format %.2f $total]
  puts [format "%s %s %s: %s WNS %.2f ps, TNS %.2f ps" $design $mode $corner $check $worst $total]
}

# WORST PATHS
foreach {check side} {setup max hold min} {
  note "\nSECTION ${check}_paths"
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end -digits 2 \
    >> $report
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 2 >> $report
}

note "END flat_timing"
