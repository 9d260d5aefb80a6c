# DESIGN, PARASITICS AND CONSTRAINTS
# A block's port registers come from its own run of this script, and are checked with the other inputs.
set extra_inputs {}
if {[info exists ::env(BLOCK_INSTANCES)] && [string trim $::env(BLOCK_INSTANCES)] ne ""} {
  set extra_inputs [list [expr {[info exists ::env(BLOCK_REGISTERS)] ? $::env(BLOCK_REGISTERS) : "BLOCK_REGISTERS"}]]
}
set design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set report [setting REPORT]
set export [setting REGISTERS {}]

# REGISTERS BY CLOCK
# Only rising-edge registers are expected at the ports; any other fails the lookup below.
set clock_of [dict create]
set clock_pin [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    dict lappend clock_of $name [get_name $clock]
    dict set clock_pin $name $pin
  }
}

# PORT REGISTERS OF THIS LEVEL
# Paths are read as soon as they are found, since the next search frees them.
set ports [dict create]
set ends [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  if {![$end is_check]} continue
  set name [get_full_name [[$end pin] instance]]
  dict set ports $name [list $design inputs [get_full_name [[[$end path] start_path] pin]]]
}

set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 100 -unique_paths_to_endpoint]
foreach end $ends {
  if {![$end is_output_delay]} continue
  set start [[[$end path] start_path] pin]
  if {[$start is_top_level_port]} continue
  set name [get_full_name [$start instance]]
  if {![dict exists $ports $name]} {
    dict set ports $name [list $design outputs [get_full_name [$end pin]]]
  } elseif {[lindex [dict get $ports $name] 1] eq "inputs"} {
    dict set ports $name [list $design both [lindex [dict get $ports $name] 2]]
  }
}

set sides [lmap {name entry} $ports { lindex $entry 1 }]
if {"inputs" ni $sides && "both" ni $sides || "outputs" ni $sides && "both" ni $sides} {
  error "$design: no register found on the input or on the output ports"
}

if {$export ne ""} {
  set channel [open $export w]
  dict for {name entry} $ports {
    puts $channel "[lindex $entry 1] $name"
  }
  close $channel
}

# PORT REGISTERS OF EACH BLOCK COPY
# The block's own run lists them by their names inside the block.
if {[llength $block_instances]} {
  set block_registers [lindex $extra_inputs 0]
  set channel [open $block_registers]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  foreach instance $block_instances {
    foreach line $listed {
      if {![regexp {^(inputs|outputs|both) (\S+)$} $line -> side name]} {
        error "$block_registers: unreadable line '$line'"
      }
      dict set ports $instance/$name [list $instance $side ""]
    }
  }
}

# CLOCK ARRIVAL
# Early and late arrival of the rising edge at the clock pin, and their midpoint, which the sign-off takes.
set rows {}
dict for {name entry} $ports {
  lassign $entry group side port
  if {![dict exists $clock_pin $name]} {
    error "$name is no rising-edge register of any clock"
  }
  set pin [dict get $clock_pin $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e20} {
    error "$name: no clock arrival ($early, $late)"
  }
  foreach clock [dict get $clock_of $name] {
    lappend rows [list $group $side $clock $name $early $late [expr {($early + $late) / 2.0}] $port]
  }
}

# TABLES
close [open $report w]

proc note {args} {
  set channel [open $::report a]
  puts $channel [join $args]
  close $channel
}

note "PORT CLOCKS $design corner $corner mode $mode"
note "\nSECTION registers"
note [format "%-10s %-8s %-9s %9s %9s %9s  %s" group side clock early_ps late_ps mid_ps "register (port)"]
foreach row [lsort -index 3 [lsort -index 0 $rows]] {
  lassign $row group side clock name early late mid port
  set label [expr {$port eq "" ? $name : "$name ($port)"}]
  note [format "%-10s %-8s %-9s %9.2f %9.2f %9.2f  %s" $group $side $clock $early $late $mid $label]
}

# Groups: each level and block copy by side, then every copy together, then all levels together.
set groups [dict create]
foreach row $rows {
  lassign $row group side clock name early late mid
  set sides [expr {$side eq "both" ? {inputs outputs} : [list $side]}]
  foreach label [concat $sides all] {
    dict lappend groups [list $group $label $clock] $mid
  }
  if {[llength $block_instances]} {
    if {$group ne $design} {
      dict lappend groups [list "every copy" all $clock] $mid
    }
    dict lappend groups [list "all levels" all $clock] $mid
  }
}

note "\nSECTION summary"
set header [format "%-11s %-8s %-9s %9s %9s %9s %9s %9s" group side clock registers min_ps mean_ps max_ps \
  spread_ps]
note $header
puts "Clock arrival at the port registers, $design, $mode, $corner (midpoint of early and late):"
puts $header
set order [concat [list $design] $block_instances [list "every copy" "all levels"]]
set keys [lmap {key values} $groups {
  lassign $key group side clock
  list [lsearch -exact $order $group] $clock [lsearch -exact {inputs outputs all} $side] $key
}]
foreach entry [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keys]]] {
  set key [lindex $entry 3]
  set values [dict get $groups $key]
  lassign $key group side clock
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-11s %-8s %-9s %9d %9.2f %9.2f %9.2f %9.2f" $group $side $clock [llength $values] $low \
    $mean $high [expr {$high - $low}]]
  note $line
  puts $line
}

# The reference of the port budgets: the mean over every register of the session, as the SDC measured it.
note "\nSECTION reference"
foreach clock [all_clocks] {
  set line [format "mean clock arrival over all registers, %s: %.2f ps" [get_name $clock] \
    [mean_clock_arrival [get_name $clock]]]
  note $line
  puts $line
}

# CLOCK TREE FIGURES
# Insertion delay (late arrival at the clock pin) of every rising-edge register of each clock, by level
# and block copy, and its spread. report_clock_skew then gives the skew over the timed paths.
note "\nSECTION tree"
set header [format "%-11s %-9s %9s %9s %9s %9s %9s" group clock registers min_ps mean_ps max_ps spread_ps]
note $header
puts "Clock insertion delay at every register, $design, $mode, $corner:"
puts $header
set tree [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || $late > 1e20} {
      error "[get_full_name $pin]: no clock arrival ($late)"
    }
    set group $design
    foreach instance $block_instances {
      if {[string match $instance/* [get_full_name $pin]]} {
        set group $instance
      }
    }
    dict lappend tree [list $group [get_name $clock]] $late
    if {[llength $block_instances]} {
      dict lappend tree [list "all levels" [get_name $clock]] $late
    }
  }
}
if {[dict size $tree] == 0} {
  error "$design: no clocked register found"
}
set order [concat [list $design] $block_instances [list "all levels"]]
foreach key [lsort -command {apply {{a b} {
    upvar order order
    set byGroup [expr {[lsearch -exact $order [lindex $a 0]] - [lsearch -exact $order [lindex $b 0]]}]
    expr {$byGroup != 0 ? $byGroup : [string compare [lindex $a 1] [lindex $b 1]]}
  }}} [dict keys $tree]] {
  set values [dict get $tree $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-11s %-9s %9d %9.2f %9.2f %9.2f %9.2f" {*}$key [llength $values] $low $mean $high \
    [expr {$high - $low}]]
  note $line
  puts $line
}
# report_clock_skew prints, for each clock, its worst pair on timed paths with the uncertainty included.
foreach check {setup hold} {
  set skew_file $report.skew
  report_clock_skew -$check -digits 2 > $skew_file
  set channel [open $skew_file]
  set skew [read $channel]
  close $channel
  file delete $skew_file
  set clock_name ""
  set found 0
  foreach line [split $skew \n] {
    if {[regexp {^Clock (\S+)} $line -> clock_name]} continue
    if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
      if {$clock_name eq ""} {
        error "report_clock_skew -$check: a figure before any clock ($skew)"
      }
      set line [format "report_clock_skew %s %s: %s ps" $check $clock_name $value]
      note $line
      puts $line
      incr found
    }
  }
  if {$found != [llength [all_clocks]]} {
    error "report_clock_skew -$check: $found figures for [llength [all_clocks]] clocks ($skew)"
  }
}

note "END port_clocks"
