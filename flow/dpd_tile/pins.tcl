set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_width / 2.0}]

# CLOCK
# At the middle of the port edge, so that the four tiles' branches match at the top.
place_pin -pin_name clk -layer M5 -location [list $middle $die_top] -force_to_die_boundary

# ACCUMULATE LANES AND THE REST
# The i-force accumulator and request queues sit at the middle of the port edge.
set lane_ports {}
set other_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { $name eq "clk" } {
    continue
  } elseif { [string match acc_* $name] } {
    lappend lane_ports $name
  } else {
    lappend other_ports $name
  }
}
# Pins are asked to reach 0.3 um into the tile, but the placer keeps its own
# length (0.084 um in the abstract), so the top lands on each from the one M6
# track across its middle.
set_pin_length -ver_length 0.3

set_io_pin_constraint -pin_names $lane_ports \
  -region top:[expr {$middle - 40.0}]-[expr {$middle + 40.0}]
set_io_pin_constraint -pin_names $other_ports -region top:*
