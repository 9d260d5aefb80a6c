# METAL-ONLY ECO: ROUTING OF THE CHANGED NETS
# The router also moves wires of nets that it was not asked to route, and
# marking them FIXED stalls it. In this scratch session every other net is
# made special, its shapes copied to special wires, so that the router sees
# them as obstructions only. The session reads the DEF, since it crashes
# from the .odb. Its routes are spliced into the edited DEF afterwards
# (metal_splice.tcl).
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_7_metal_edit.def

set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/5_7_metal_nets.txt r]
set changed [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  if { [$block findNet $name] eq "NULL" } {
    utl::error FLW 930 "changed net $name is not in the edited DEF"
  }
  dict set changed $name 1
}
close $stream

# HELD NETS
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if { [dict exists $changed [$net getName]] || [$net isSpecial] } {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
}
utl::info FLW 931 "held: $held nets as special wires ($boxes shapes); to route: [dict size $changed] nets"

# ROUTING BELOW THE HELD LAYERS
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(METAL_TOP_LAYER)
set start [clock seconds]
set_routing_layers -signal $bottom-$top
global_route -guide_file $::env(RESULTS_DIR)/5_8_metal_route.guide -verbose

# Held wires can cover every way into a spare's pin. The router names such
# pins in its warnings (no access point, or walled in), which are caught
# here; the stage then edits again with those spares left out
# (METAL_SHUT_IN).
utl::redirectStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_8_metal_route_drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
} message]
set text [utl::redirectStringEnd]
puts $text
set shut_in [lmap {whole pin} [regexp -all -inline -line {No access point for (\S+) } $text] { set pin }]
foreach {whole pins} [regexp -all -inline -line {DRT-9911\] .*fixed wires: (.*)$} $text] {
  lappend shut_in {*}$pins
}
set shut_in [lsort -unique $shut_in]
if { [llength $shut_in] > 0 } {
  set stream [open $::env(METAL_SHUT_IN) a]
  puts $stream [join $shut_in "\n"]
  close $stream
  utl::error FLW 934 "held wires shut in [llength $shut_in] pins: [join $shut_in]"
}
if { $failed } {
  utl::error FLW 935 "detailed routing failed: $message"
}

# Further calls go on from the wires left, with the changed nets named in
# the violations routed anew, while their count falls.
proc violations { report } {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets]]
}

set report $::env(REPORTS_DIR)/5_8_metal_route_drc.rpt
lassign [violations $report] violations nets
for { set call 2 } { $call <= $::env(METAL_ROUTE_CALLS) && $violations > 0 } { incr call } {
  foreach name $nets {
    if { [dict exists $changed $name] && [[$block findNet $name] getWire] ne "NULL" } {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
  }
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set before $violations
  lassign [violations $report] violations nets
  utl::info FLW 936 "routing call $call: $before violations before, $violations after"
  if { $violations >= $before } {
    break
  }
}
set seconds [expr {[clock seconds] - $start}]

# Violations that the calls leave mostly sit at a pin that a held wire
# crowds. The pins of changed nets within 0.2 um of each are treated as shut
# in, so that the next round takes other spares. They are marked, since
# unlike the pins without access they do not stop a change that needs them.
if { $violations > 0 } {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set crowded {}
  foreach {whole x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * [$block getDbUnitsPerMicron])} }]]
    foreach name [dict keys $changed] {
      foreach iterm [[$block findNet $name] getITerms] {
        set cell [[$iterm getInst] getBBox]
        if { [$cell xMin] <= [lindex $box 2] + $margin && [$cell xMax] >= [lindex $box 0] - $margin
             && [$cell yMin] <= [lindex $box 3] + $margin && [$cell yMax] >= [lindex $box 1] - $margin } {
          lappend crowded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  set crowded [lsort -unique $crowded]
  if { [llength $crowded] > 0 } {
    set stream [open $::env(METAL_SHUT_IN) a]
    puts $stream [join [lmap pin $crowded { list crowded $pin }] "\n"]
    close $stream
    utl::error FLW 934 "the router left $violations violations at [llength $crowded] pins, now treated as shut in: [join $crowded]"
  }

  utl::error FLW 932 "the router left $violations violations (5_8_metal_route_drc.rpt)"
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    utl::error FLW 933 "changed net $name has no wire after routing"
  }
}
write_def $::env(RESULTS_DIR)/5_8_metal_route.def
utl::info FLW 939 "routed [dict size $changed] nets on $bottom to $top in $seconds s, no violation"
