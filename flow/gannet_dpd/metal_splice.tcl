# METAL-ONLY ECO: THE ROUTES SPLICED INTO THE EDITED LAYOUT
# Each changed net's statement in the edited DEF is replaced by its routed
# statement from the scratch session, and every other line stays as it was
# written. The result is read into a database of its own, which stands in
# for the flow's 5_route.odb of the variant.
proc net_statements { path } {
  set stream [open $path r]
  set statements [dict create]
  set inside 0
  set name ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^NETS [0-9]+ ;} $line] } {
      set inside 1
      continue
    }
    if { !$inside } {
      continue
    }
    if { [string match "END NETS*" $line] } {
      break
    }
    if { $name eq "" } {
      if { ![regexp {^\s*- (\S+)} $line -> name] } {
        utl::error FLW 940 "$path: unread line in NETS: $line"
      }
      set text ""
    }
    append text $line "\n"
    if { [regexp {;\s*$} $line] } {
      dict set statements $name $text
      set name ""
    }
  }
  close $stream
  if { !$inside || $name ne "" } {
    utl::error FLW 940 "$path: no complete NETS section"
  }
  return $statements
}

# The pins of a statement: the text before its first option.
proc statement_pins { text } {
  return [string trim [lindex [split $text "+"] 0]]
}

set edited $::env(RESULTS_DIR)/5_7_metal_edit.def
set routed [net_statements $::env(RESULTS_DIR)/5_8_metal_route.def]
set stream [open $::env(RESULTS_DIR)/5_7_metal_nets.txt r]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# The DEF writes names as the database has them: a port's bus bit plain,
# an instance's bracket escaped.
set wanted [dict create]
foreach name $changed {
  dict set wanted $name 1
}

# Each tapped net gains the wires of its branch.
set branches [dict create]
set tapped {}
set stream [open $::env(RESULTS_DIR)/5_7_metal_taps.txt r]
while { [gets $stream line] >= 0 } {
  set name [lindex $line 0]
  set branch "${name}_tap"
  if { ![dict exists $routed $branch] } {
    utl::error FLW 941 "branch ${name}_tap is not in the routed DEF"
  }
  set text [dict get $routed $branch]
  if { ![regexp {\+ ROUTED (.*?)\s*;\s*$} $text -> wires] } {
    utl::error FLW 941 "branch ${name}_tap has no wires in the routed DEF"
  }
  dict set branches $name [list [statement_pins $text] $wires]
  lappend tapped $name
}
close $stream
foreach name [dict keys $wanted] {
  if { ![dict exists $routed $name] } {
    utl::error FLW 941 "changed net $name is not in the routed DEF"
  }
}
set routed [dict filter $routed script {name text} { dict exists $wanted $name }]
set extended 0

# SPLICE
set input [open $edited r]
set output [open $::env(RESULTS_DIR)/5_9_metal_spliced.def w]
set inside 0
set name ""
set replaced 0
while { [gets $input line] >= 0 } {
  if { [regexp {^NETS [0-9]+ ;} $line] } {
    set inside 1
  } elseif { [string match "END NETS*" $line] } {
    set inside 0
  } elseif { $inside && $name eq "" && [regexp {^\s*- (\S+)} $line -> name] } {
    set text ""
  }
  if { $name eq "" } {
    puts $output $line
    continue
  }
  append text $line "\n"
  if { [regexp {;\s*$} $line] } {
    if { [dict exists $routed $name] } {
      if { [statement_pins $text] ne [statement_pins [dict get $routed $name]] } {
        utl::error FLW 942 "net $name has other pins in the routed DEF"
      }
      puts -nonewline $output [dict get $routed $name]
      incr replaced
    } elseif { [dict exists $branches $name] } {
      lassign [dict get $branches $name] pins wires
      foreach pin [regexp -all -inline {\([^)]*\)} $pins] {
        if { [string first $pin $text] < 0 } {
          utl::error FLW 942 "branch of net $name has pin $pin, which the net lacks"
        }
      }
      if { ![regexp {^(.*\+ ROUTED .*?)\s*;\s*$} $text -> head] } {
        utl::error FLW 942 "tapped net $name has no wires in the edited DEF"
      }
      puts $output "$head\n    NEW $wires ;"
      incr extended
    } else {
      puts -nonewline $output $text
    }
    set name ""
  }
}
close $input
close $output
if { $replaced != [dict size $routed] || $extended != [dict size $branches] } {
  utl::error FLW 943 "spliced $replaced of [dict size $routed] routed nets and $extended of [dict size $branches] branches"
}

# THE SPLICED LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_9_metal_spliced.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set held_level [[[[ord::get_db] getTech] findLayer $::env(METAL_HELD_LAYER)] getRoutingLevel]

# Wire length by layer of each rerouted net.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set listing [open $::env(REPORTS_DIR)/metal_change.rpt a]
puts $listing "# nets rerouted: name, new wire length (um), by layer"
set total 0
foreach name [lsort $changed] {
  set net [$block findNet $name]
  set layers [dict create]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set layer [[$shape getTechVia] getTopLayer]
        set length 0
      } else {
        set layer [$shape getTechLayer]
        set length [expr {max([$shape getDX], [$shape getDY])}]
      }
      if { [$layer getRoutingLevel] >= $held_level } {
        utl::error FLW 944 "rerouted net $name has a wire on [$layer getName], which is held"
      }
      dict incr layers [$layer getName] $length
    }
  }
  set sum [tcl::mathop::+ 0 {*}[dict values $layers]]
  set total [expr {$total + $sum}]
  set parts [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format "%s %.2f" $layer [expr {$length / double($dbu)}] }]
  puts $listing [format "routed %s %.2f %s" $name [expr {$sum / double($dbu)}] [join $parts ", "]]
}
foreach name $tapped {
  set pins [regexp -all -inline {\([^)]*\)} [lindex [dict get $branches $name] 0]]
  puts $listing "tapped $name: a branch from [lindex $pins 0] to [join [lrange $pins 1 end]]"
}
close $listing

write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 949 "spliced [dict size $routed] routed nets, [format %.1f [expr {$total / double($dbu)}]] um of wire, none on the held layers, and [llength $tapped] branches"
