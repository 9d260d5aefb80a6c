# Paths across the tiles' scan pins at the top, in one mode and corner: into each tile's scan_in, out of
# its scan_out, and into its scan_en, from the top's routed netlist with the tiles as their timing views.
# EXPECT lists the kinds that must have a timed path (scan_in scan_out scan_en). A kind with no timed
# path, or a negative slack, fails.
set design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set report [setting REPORT]
set expect [setting EXPECT]
set channel [open $report w]
puts $channel "SCAN PATHS $design mode $mode corner $corner"
set failed 0

proc tile_pins {pattern} {
  return [get_pins -quiet [lmap tile {u_tile_0 u_tile_1 u_tile_2 u_tile_3} { format %s/%s $tile $pattern }]]
}

foreach kind $expect {
  switch -- $kind {
    scan_in { set where [list -to [tile_pins {scan_in[*]}]] }
    scan_out { set where [list -through [tile_pins {scan_out[*]}]] }
    scan_en { set where [list -to [tile_pins scan_en]] }
    default { error "unknown kind $kind" }
  }
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay {*}$where -group_path_count 1 -unique_paths_to_endpoint]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
      puts $channel "FAIL $kind $delay: no timed path"
      set failed 1
      continue
    }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
      set failed 1
    }
    puts $channel [format "%s %s %s: %s to %s, slack %.1f ps" $verdict $kind $delay $start $end $slack]
  }
}
close $channel
if {$failed} {
  puts "scan paths $mode $corner: FAIL (see $report)"
  exit 1
}
puts "scan paths $mode $corner: PASS"
