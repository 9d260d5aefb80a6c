set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# SIDE PINS
# The particle input and force output spread over the heights of the spine
# and of the two tile rows' M6 bands beside it, where they can cross the tiles.
# The spine lies between the two rows of tiles, where floorplan.tcl will
# place them (tile_rows.tcl; the tiles are not placed yet when the pin
# constraints are set), and the tile's M6 band is read from its abstract:
# the band starts at the top of the tile's highest M6 blockage.
source [file join [file dirname $::env(IO_CONSTRAINTS)] tile_rows.tcl]
set tile_master [[ord::get_db] findMaster dpd_tile]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
lassign [tile_rows $block] south_dbu north_dbu spine_low_dbu spine_high_dbu
set spine_low [expr {$spine_low_dbu / double($dbu)}]
set spine_high [expr {$north_dbu / double($dbu)}]
set band_dbu 0
foreach obs [$tile_master getObstructions] {
  if { [[$obs getTechLayer] getName] eq "M6" } {
    set band_dbu [expr {max($band_dbu, [$obs yMax])}]
  }
}
if { $band_dbu == 0 } {
  utl::error FLW 908 "the tile's abstract has no M6 blockage, so its band is unknown"
}
set band_depth [expr {$tile_height - $band_dbu / double($dbu)}]
utl::info FLW 909 "spine [format %.3f $spine_low] to [format %.3f $spine_high] um, tile band [format %.3f $band_depth] um deep"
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
