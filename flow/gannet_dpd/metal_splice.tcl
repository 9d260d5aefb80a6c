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

# Names as the DEF writes them, with brackets escaped.
set wanted [dict create]
foreach name $changed {
  dict set wanted [string map {[ \\[ ] \\]} $name] 1
}
foreach name [dict keys $wanted] {
  if { ![dict exists $routed $name] } {
    utl::error FLW 941 "changed net $name is not in the routed DEF"
  }
}
set routed [dict filter $routed script {name text} { dict exists $wanted $name }]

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
    } else {
      puts -nonewline $output $text
    }
    set name ""
  }
}
close $input
close $output
if { $replaced != [dict size $routed] } {
  utl::error FLW 943 "spliced $replaced of [dict size $routed] routed nets"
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
close $listing

write_db $::env(RESULTS_DIR)/5_route.odb
utl::info FLW 949 "spliced [dict size $routed] routed nets, [format %.1f [expr {$total / double($dbu)}]] um of wire, none on the held layers"
