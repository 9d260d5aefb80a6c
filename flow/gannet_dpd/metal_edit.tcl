# METAL-ONLY ECO: THE EDITS
# The change script (METAL_CHANGE) rewires spare and tie cells of the ECO
# revision's routed database. No cell is added, removed, moved or resized,
# and fill stays. The changed nets lose their wires here and are routed again
# below the held layers in a session of their own (metal_route.tcl), from the
# DEF that this session writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_base.odb 5_metal_base.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set held_layer [$tech findLayer $::env(METAL_HELD_LAYER)]
if { $held_layer eq "NULL" || [$held_layer getType] ne "ROUTING" } {
  utl::error FLW 910 "METAL_HELD_LAYER $::env(METAL_HELD_LAYER) is no routing layer"
}
set held_level [$held_layer getRoutingLevel]
set changed_nets {}
set used_spares {}
set pins_before [dict create]

proc pin_names { net } {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# A net's pins are noted at its first touch, before it changes.
proc touch { net } {
  global changed_nets pins_before
  if { $net ne "NULL" && [$net getName] ni $changed_nets } {
    lappend changed_nets [$net getName]
    dict set pins_before [$net getName] [pin_names $net]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc new_net { name } {
  set block [ord::get_db_block]
  if { [$block findNet $name] ne "NULL" } {
    utl::error FLW 911 "net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Spares whose pins the held wires shut in, found by earlier rounds of the
# routing session.
set shut_in {}
if { [file exists $::env(METAL_SHUT_IN)] } {
  set stream [open $::env(METAL_SHUT_IN) r]
  set shut_in [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
}

proc usable { inst } {
  global shut_in used_spares
  foreach pin $shut_in {
    set pin [lindex $pin end]
    if { [string equal -length [string length "[$inst getName]/"] "[$inst getName]/" $pin] } {
      return 0
    }
  }
  return [expr {$inst ni $used_spares}]
}

# A spare or tie cell joins the change: its dont_touch is released, and
# only then.
proc take_spare { inst } {
  global used_spares
  if { ![usable $inst] } {
    utl::error FLW 912 "spare [$inst getName] is taken twice or shut in"
  }
  $inst setDoNotTouch 0
  lappend used_spares $inst
}

# One pin moves to another net, or off every net with NULL.
proc rewire { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 913 "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  if { $net ne "NULL" } {
    touch $net
    $iterm connect $net
  }
}

# CELLS BEFORE THE CHANGE
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(METAL_CHANGE)

# NO CELL ADDED, REMOVED, MOVED OR RESIZED
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set differences 0
dict for {name cell} $cells_before {
  if { ![dict exists $cells_after $name] } {
    utl::warn FLW 914 "cell $name was removed"
    incr differences
  } elseif { [dict get $cells_after $name] ne $cell } {
    utl::warn FLW 914 "cell $name changed from $cell to [dict get $cells_after $name]"
    incr differences
  }
}
foreach name [dict keys $cells_after] {
  if { ![dict exists $cells_before $name] } {
    utl::warn FLW 914 "cell $name was added"
    incr differences
  }
}
if { $differences > 0 } {
  utl::error FLW 914 "the change added, removed, moved or resized $differences cells"
}
if { [llength $changed_nets] == 0 } {
  utl::error FLW 915 "the change touched no net"
}

# CHANGED NETS
# A changed net loses all its wires, so one that reaches the held layers
# would change them. Such a net that only gained loads keeps its wires
# instead, and a branch from its old pin nearest to the new loads that no
# earlier round found crowded (its tap) reaches them (5_7_metal_taps.txt:
# net, tap pin, new pins). The stage stops on any other such net.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set listing [open $::env(REPORTS_DIR)/metal_change.rpt w]
set taps {}
puts $listing "# nets changed: name, pins, old wire length (um), old top layer, and tap pin where the wires stay"
foreach name [lsort $changed_nets] {
  set net [$block findNet $name]
  if { [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} } {
    utl::error FLW 916 "changed net $name is special or a supply"
  }
  set length 0
  set top 0
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        set length [expr {$length + max([$shape getDX], [$shape getDY])}]
      }
      set top [expr {max($top, $level)}]
    }
  }
  # A shut-in pin of a cell that is no spare leaves no choice on a net routed
  # again; a tapped net's branch passes over it.
  if { $top < $held_level } {
    foreach iterm [$net getITerms] {
      if { [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] in $shut_in } {
        utl::error FLW 917 "held wires shut in [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of changed net $name"
      }
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set old [dict get $pins_before $name]
  set added [lmap pin [pin_names $net] { expr {$pin in $old ? [continue] : $pin} }]
  set tap "-"
  if { $top >= $held_level } {
    if { [llength $old] == 0 || [llength $added] == 0 || [llength [lmap pin $old { expr {$pin in [pin_names $net] ? [continue] : $pin} }]] > 0 } {
      utl::error FLW 916 "changed net $name has wires on M$top, at or above $::env(METAL_HELD_LAYER), which is held, and does not only gain loads"
    }
    set x 0
    set y 0
    foreach pin $added {
      lassign [centre [$block findInst [lindex $pin 0]]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set middle [list [expr {$x / [llength $added]}] [expr {$y / [llength $added]}]]
    set best -1
    set crowded [lmap entry $shut_in { lindex $entry end }]
    foreach pin $old {
      if { [join $pin /] in $crowded } {
        continue
      }
      set d [distance $middle [centre [$block findInst [lindex $pin 0]]]]
      if { $best < 0 || $d < $best } {
        set best $d
        set tap $pin
      }
    }
    if { $tap eq "-" } {
      utl::error FLW 916 "changed net $name has wires on the held layers, and every old pin is shut in"
    }
    lappend taps [concat $name [join $tap /] [lmap pin $added { join $pin / }]]
  }
  puts $listing [format "net %s %d %.2f %s %s" $name $pins [expr {$length / double($dbu)}] [expr {$top ? "M$top" : "-"}] \
    [join $tap /]]
  if { $wire ne "NULL" && $tap eq "-" } {
    odb::dbWire_destroy $wire
  }
}

# SPARES USED
# Each spare with the cell furthest from it among those that share its nets.
puts $listing "# spares used: name, master, furthest connected cell, distance (um)"
foreach inst $used_spares {
  set place [centre $inst]
  set furthest "-"
  set most 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell ne $inst && [distance $place [centre $cell]] >= $most } {
        set most [distance $place [centre $cell]]
        set furthest [$cell getName]
      }
    }
  }
  puts $listing [format "spare %s %s %s %.2f" [$inst getName] [[$inst getMaster] getName] $furthest [expr {$most / double($dbu)}]]
}
close $listing

set tapped [lmap tap $taps { lindex $tap 0 }]
set stream [open $::env(RESULTS_DIR)/5_7_metal_nets.txt w]
puts $stream [join [lmap name [lsort $changed_nets] { expr {$name in $tapped ? [continue] : $name} }] "\n"]
close $stream
set stream [open $::env(RESULTS_DIR)/5_7_metal_taps.txt w]
foreach tap $taps {
  puts $stream $tap
}
close $stream
write_def $::env(RESULTS_DIR)/5_7_metal_edit.def
utl::info FLW 919 "edits done: [llength $used_spares] spares used, [expr {[llength $changed_nets] - [llength $taps]}] nets to route, [llength $taps] tapped"
