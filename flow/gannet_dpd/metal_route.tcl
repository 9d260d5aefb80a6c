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

# TAPS
# A tapped net keeps its wires, held here with the rest. The tap pin and the
# new loads form a branch net of their own, <net>_tap, which is routed with
# the changed nets and spliced into the tapped net; it holds the old wires of
# M1 to M3 within 0.5 um of the tap pin, so that it may join them there.
proc find_pin { block text } {
  set slash [string last / $text]
  set inst [$block findInst [string range $text 0 [expr {$slash - 1}]]]
  if { $inst eq "NULL" || [$inst findITerm [string range $text [expr {$slash + 1}] end]] eq "NULL" } {
    utl::error FLW 937 "no pin $text in the edited DEF"
  }
  return [$inst findITerm [string range $text [expr {$slash + 1}] end]]
}

set margin [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set tap_regions [dict create]
set stream [open $::env(RESULTS_DIR)/5_7_metal_taps.txt r]
while { [gets $stream line] >= 0 } {
  set pins [lassign $line name tap]
  set net [$block findNet $name]
  if { $net eq "NULL" || [$block findNet "${name}_tap"] ne "NULL" } {
    utl::error FLW 937 "tapped net $name is not in the edited DEF, or ${name}_tap is"
  }
  set branch [odb::dbNet_create $block "${name}_tap"]
  set box [[find_pin $block $tap] getBBox]
  dict set tap_regions $name [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach pin [concat [list $tap] $pins] {
    set iterm [find_pin $block $pin]
    if { [$iterm getNet] ne $net } {
      utl::error FLW 937 "$pin is not on tapped net $name"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  dict set changed "${name}_tap" 1
}
close $stream

# HELD NETS
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set cut_boxes [dict create]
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
  set region [expr {[dict exists $tap_regions [$net getName]] ? [dict get $tap_regions [$net getName]] : ""}]
  if { $region ne "" } {
    set branch_wires([$net getName]) [odb::dbSWire_create [$block findNet "[$net getName]_tap"] ROUTED]
  }
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { $region ne "" } {
      lassign $region x0 y0 x1 y1
      set layer [expr {[$shape isVia] ? ([$shape getTechVia] ne "NULL" ? [[$shape getTechVia] getTopLayer] : [[$shape getVia] getTopLayer]) : [$shape getTechLayer]}]
      if { [$layer getRoutingLevel] <= 3 && [$shape xMin] <= $x1 && [$shape xMax] >= $x0
           && [$shape yMin] <= $y1 && [$shape yMax] >= $y0 } {
        set cut [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { [dict exists $cut_boxes [$net getName]] } {
          lassign [dict get $cut_boxes [$net getName]] c0 c1 c2 c3
          set cut [list [expr {min($c0, [lindex $cut 0])}] [expr {min($c1, [lindex $cut 1])}] \
            [expr {max($c2, [lindex $cut 2])}] [expr {max($c3, [lindex $cut 3])}]]
        }
        dict set cut_boxes [$net getName] $cut
        set owner $branch_wires([$net getName])
      } else {
        set owner $special
      }
    } else {
      set owner $special
    }
    if { [$shape isVia] } {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set box [$via getBBox]
      odb::dbSBox_create $owner $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $owner [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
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
# the violations routed anew, while their count falls. A violation between
# a tapped net and its branch alone, within 0.5 um of the old wires that the
# branch holds, is left out: the layout has them as one net.
proc violations { report } {
  global cut_boxes block joined
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  foreach {whole type sources x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
    set nets [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    set tapped [regsub {_tap$} [lindex $nets 0] ""]
    set own [lmap name $nets { expr {$name in [list $tapped "${tapped}_tap"] ? [continue] : $name} }]
    if { [llength $own] == 0 && [string first obstruction $sources] < 0 && [dict exists $cut_boxes $tapped] } {
      lassign [dict get $cut_boxes $tapped] r0 r1 r2 r3
      set margin [expr {round(0.5 * $dbu)}]
      if { [lindex $box 0] >= $r0 - $margin && [lindex $box 2] <= $r2 + $margin
           && [lindex $box 1] >= $r1 - $margin && [lindex $box 3] <= $r3 + $margin } {
        incr joined
        continue
      }
    }
    lappend found [list $type $nets $box]
  }
  if { [llength [regexp -all -inline $pattern $text]] / 7 != [regexp -all -line {^violation type:} $text] } {
    utl::error FLW 938 "$report has violations that could not be read"
  }
  return $found
}

proc nets_of { found } {
  return [lsort -unique [concat {*}[lmap item $found { lindex $item 1 }]]]
}

set report $::env(REPORTS_DIR)/5_8_metal_route_drc.rpt
set joined 0
set found [violations $report]
set violations [llength $found]
for { set call 2 } { $call <= $::env(METAL_ROUTE_CALLS) && $violations > 0 } { incr call } {
  foreach name [nets_of $found] {
    if { [dict exists $changed $name] && [[$block findNet $name] getWire] ne "NULL" } {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
  }
  detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set before $violations
  set joined 0
  set found [violations $report]
  set violations [llength $found]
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
  set margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set crowded {}
  foreach item $found {
    set box [lindex $item 2]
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
utl::info FLW 939 "routed [dict size $changed] nets on $bottom to $top in $seconds s, no violation, $joined between tapped nets and their branches left out"
