set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# SIDE PINS
# The particle input and force output spread over the heights of the spine
# and of the two tile rows' M6 bands beside it, where they can cross the tiles.
set tile_height [expr {[[[ord::get_db] findMaster dpd_tile] getHeight] / double($dbu)}]
set spine_low [expr {$::env(TOP_TILE_MARGIN_Y) + $tile_height}]
set spine_high [expr {$spine_low + $::env(TOP_SPINE_HEIGHT)}]
set band_depth [expr {$tile_height - $::env(TILE_M6_BAND)}]
set side_low [expr {$spine_low - $band_depth}]
set side_high [expr {$spine_high + $band_depth}]

# CLOCK
# At the south edge below the channel between the south tiles, which carries it to the spine's centre.
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# PORT GROUPS
set west {}
set east {}
set south_centre {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" || $name eq "clk" } {
    continue
  } elseif { [string match in_* $name] } {
    lappend west $name
  } elseif { [string match out_* $name] } {
    lappend east $name
  } elseif { [string match apb_* $name] || $name eq "rst_n" } {
    lappend south_centre $name
  } elseif { [string match scan_in* $name] || $name in {scan_en test_mode} } {
    lappend west $name
  } elseif { [string match scan_out* $name] } {
    lappend east $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $east -region right:$side_low-$side_high
set_io_pin_constraint -pin_names $south_centre \
  -region bottom:[expr {$middle - 30.0}]-[expr {$middle + 30.0}]
# The scan and test ports stand on the west and east edges beside the spine.
# From the south edge their nets crossed 135 um of tile with no row for a
# buffer, and test_mode and the scan enable tree reached 620 and 357 ps of
# slew at sign-off against 320 (t15).
if { [llength $south] > 0 } {
  set_io_pin_constraint -pin_names $south -region bottom:*
}
