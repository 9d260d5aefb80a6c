# TIMING VIEW
# One corner a session, so that the view carries that corner's own clock-to-output.
# The constraints come without set_driving_cell, which would otherwise be counted
# into every arc of the view.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEW_SDC)
# SCAN ARCS
# The functional constraints hold scan_en low, which leaves the view no arc on
# it. Here it is timed like scan_in, against the clock's mean arrival, so that
# the view carries its setup and hold to clk (the SE pins and the clock gates'
# test enable) and the top's shift and capture modes time the tile's enable.
# The tile does not read test_mode, which therefore has no arc.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name dpd_tile_$corner $::env(VIEWS_DIR)/dpd_tile_$corner.lib

if { $corner ne "slow" } {
  exit
}

# ABSTRACT LEF
# Written here rather than by write_abstract_lef, whose whole-layer blockages
# would close the M6 band that the top routes through. M1 to M5 are closed
# apart from the pins, M6 is closed below the band apart from the supply
# straps, and the band and everything above M6 stay open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set band $::env(TILE_M6_BAND)

proc microns { value } {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect_line { box } {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set lef [open $::env(VIEWS_DIR)/dpd_tile.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO dpd_tile"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN dpd_tile 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;"
puts $lef "  SYMMETRY X Y ;"

# PINS
set strap_spans {}
set edge_pins {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  set use [expr {$type eq "POWER" ? "POWER" : ($type eq "GROUND" ? "GROUND" : "SIGNAL")}]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;"
      puts $lef "        [rect_line $box]"
      if { $use ne "SIGNAL" && $layer eq "M6" } {
        lappend strap_spans [list [$box yMin] [$box yMax]]
      } elseif { $layer eq "M5" } {
        lappend edge_pins [list [$box xMin] [$box xMax] [$box yMin]]
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}

# OBSTRUCTIONS
set top [$die yMax]
set right [$die xMax]
set spacing [expr {int(round(0.032 * $dbu))}]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0 0 [microns $right] [microns $top] ;"
}

# M5 is closed up to the foot of the port pins, and between them above it.
set pin_foot $top
foreach pin $edge_pins {
  set pin_foot [expr {min($pin_foot, [lindex $pin 2])}]
}
set pin_foot [expr {$pin_foot - $spacing}]
puts $lef "    LAYER M5 ;"
puts $lef "      RECT 0 0 [microns $right] [microns $pin_foot] ;"
set x 0
foreach pin [lsort -integer -index 0 $edge_pins] {
  set gap_start [expr {[lindex $pin 0] - $spacing}]
  if { $gap_start > $x } {
    puts $lef "      RECT [microns $x] [microns $pin_foot] [microns $gap_start] [microns $top] ;"
  }
  set x [expr {max($x, [lindex $pin 1] + $spacing)}]
}
if { $x < $right } {
  puts $lef "      RECT [microns $x] [microns $pin_foot] [microns $right] [microns $top] ;"
}

# M6 is closed below the band, except on the supply straps.
set band_y [expr {int(round($band * $dbu))}]
puts $lef "    LAYER M6 ;"
set y 0
foreach span [lsort -integer -index 0 $strap_spans] {
  set gap_end [expr {[lindex $span 0] - $spacing}]
  if { $gap_end > $y } {
    puts $lef "      RECT 0 [microns $y] [microns $right] [microns $gap_end] ;"
  }
  set y [expr {max($y, [lindex $span 1] + $spacing)}]
}
if { $y < $band_y } {
  puts $lef "      RECT 0 [microns $y] [microns $right] [microns $band_y] ;"
}
puts $lef "  END"
puts $lef "END dpd_tile"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
