# ARGUMENTS
set level [lindex $argv 0]
set out [lindex $argv 1]
set parameters {}
set sources {}
foreach word [lrange $argv 2 end] {
  if {[string match *=* $word]} {
    lappend parameters -parameter $word
  } else {
    lappend sources $word
  }
}
file mkdir $out

# LIBRARIES
# Standard cells at SS 0.63 V 100 C in three thresholds, RVT first for its time unit, macros last.
set kit $env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set macros [dict get {
  dpd_tile   {fakeram_256x128 fakeram_256x64}
  gannet_dpd {fakeregfile_128x64}
} $level]
foreach macro $macros {
  lappend libs $kit/lib/NLDM/$macro.lib
}

set_thread_count 8
read_liberty $libs

# The platform's bars, plus every flop without a scan twin. DFFHQNx* stays, so that scan insertion can
# swap it for SDFH after the floorplan. Clock gates are RVT ICGx2 alone, inferred below.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set clock_gate ICGx2_ASAP7_75t_R

read_lef [list $kit/lef/asap7_tech_1x_201209.lef \
  $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  read_lef $kit/lef/$macro.lef
}
flow_source $kit/setRC.tcl

# DESIGN
set boxes {}
if {$level eq "gannet_dpd"} {
  set boxes {-blackbox dpd_tile}
}
read_rtl -top $level {*}$parameters {*}$boxes $sources

# Registers keep their names, values and polarity, so that the RTL check can pair them. Choices whose
# arms agree are built so that a four-state simulation of the gates knows what the RTL knows after reset.
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

set MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Port budgets count from the registers' mean clock arrival at sign-off. A zero latency makes synthesis
# count them from the register edge too, where it would otherwise take the tree's depth off every output.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay as written, also where their enable is constant, and so do the revision
# code's tie cells where nothing reads them, since a metal change may connect them later.
set kept [get_cells -hierarchical -quiet {*u_icg* *u_revision*}]
if {[llength $kept]} {
  set_dont_touch $kept
}

# CLOCK GATING
# In the tile, registers that share an enable get a library gate in place of their hold multiplexer.
# The top is built as in release 1.1: gating there rebuilt the arbiters' neighbourhood, and the ECO on
# that base needed 399 cells against 300 and missed setup by 33 ps (e8). The scan step ties every gate's
# test enable to scan_en after the floorplan.
if {$level eq "dpd_tile"} {
  set_clock_gating -cells $clock_gate -min_bits [expr {[info exists env(CLOCK_GATE_MIN_BITS)] ? $env(CLOCK_GATE_MIN_BITS) : 8}]
}

# SYNTHESIS
# High effort without -provable gave a tile netlist whose proof was still open after 17 minutes. With it
# the proof takes under a minute, for the same slack and 1.4% less area than medium effort.
synthesize -effort high -provable -stages $out/stages

# RESULTS
write_netlist $out/synth.v
if {$level eq "dpd_tile"} {
  write_hints $out/hints
}
write_register_record $out/registers.tsv
set listing [open $out/libs.txt w]
puts $listing [join $libs \n]
close $listing
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 4 > $out/paths.txt

# CELL COUNTS
set total 0
set logic 0
set flops 0
set slvt 0
set boxed 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || $master in $macros || $master eq "dpd_tile"} {
    incr boxed
    continue
  }
  incr total
  if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
    incr logic
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}
set counts [open $out/counts.tsv w]
puts $counts "level\tparameters\tcells\tlogic_cells\tflops\tslvt_cells\tslvt_pct\tmacros_and_blocks"
puts $counts [join [list $level [join [lmap {flag word} $parameters {set word}] ,] $total $logic $flops $slvt \
  [format %.1f [expr {100.0 * $slvt / max($total, 1)}]] $boxed] \t]
close $counts
