# CLOCK ARRIVALS
# The flat design of flat_timing.tcl (both levels' netlists and parasitics, the mode's constraints with
# the built tree), and the earliest rising arrival of the clock at every register's clock pin, one line
# a pin: name, clock pin arrival in ps. The summary (clock_arrivals.py) groups and compares them.
set design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set out_file [setting ARRIVALS]
set channel [open $out_file.tmp w]
puts $channel "# clock arrivals $design mode $mode corner $corner"
set count 0
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    error "no clock arrival at [get_full_name $pin] ($arrival)"
  }
  puts $channel [format "%s\t%.2f" [get_full_name $pin] $arrival]
  incr count
}
puts $channel "# end $count pins"
close $channel
file rename -force $out_file.tmp $out_file
puts "clock arrivals: $count register clock pins in $out_file"
