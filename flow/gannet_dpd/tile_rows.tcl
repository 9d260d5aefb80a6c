# ROWS OF TILES
# Where the two rows of tiles stand, from the tile's abstract and the top's M6
# tracks. A tile's M5 pins are reached from M6, whose tracks run across them.
# Each row goes to the first y at or above its least place where an M6 track
# of the top crosses the middle of its pins: the south row (R0) from
# TOP_TILE_MARGIN_Y, the mirrored north row (MX) from the spine's top edge.
# With the north row moved in 4 nm steps over one M6 pitch, the router reached
# every pin while the track lay 28 to 56 nm from the pins' outer end, and none
# of them otherwise; the middle (42 nm) leaves 14 nm either way. floorplan.tcl
# places the tiles by it, and pins.tcl, which runs before the tiles are
# placed, reads the spine from it.
# Returns south_y, north_y, spine_low and spine_high in database units.
proc tile_rows { block } {
  set dbu [$block getDbUnitsPerMicron]
  set tile_master [[ord::get_db] findMaster dpd_tile]
  if { $tile_master eq "NULL" } {
    utl::error FLW 919 "no dpd_tile abstract is loaded"
  }
  set m6_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  lassign [$m6_grid getGridPatternY 0] origin count step
  set pin_box [lindex [[lindex [[$tile_master findMTerm ctl_done] getMPins] 0] getGeometry] 0]
  # the pins' middle from the tile's lower edge, unmirrored and mirrored
  set middle_r0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set middle_mx [expr {[$tile_master getHeight] - $middle_r0}]
  set least [expr {int(round($::env(TOP_TILE_MARGIN_Y) * $dbu))}]
  set south [expr {$least + ($step - ($least + $middle_r0 - $origin) % $step) % $step}]
  set spine_low [expr {$south + [$tile_master getHeight]}]
  set spine_high [expr {$spine_low + int(round($::env(TOP_SPINE_HEIGHT) * $dbu))}]
  set north [expr {$spine_high + ($step - ($spine_high + $middle_mx - $origin) % $step) % $step}]
  return [list $south $north $spine_low $spine_high]
}
