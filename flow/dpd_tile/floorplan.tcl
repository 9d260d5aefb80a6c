set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

proc macros_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# RECORD MACROS
# The kit's fakeram pins are on its left edge. The west copy is mirrored so
# that both face the tile's centre, where their pipelines sit.
set records [macros_of $block fakeram_256x128]
if { [llength $records] != 2 } {
  utl::error FLW 901 "expected two fakeram_256x128 record macros, found [llength $records]"
}
set record_master [[$block findInst [lindex $records 0]] getMaster]
set record_width [expr {[$record_master getWidth] / double($dbu)}]
place_macro -macro_name [lindex $records 0] -location [list $core_llx $core_lly] -orientation MY
place_macro -macro_name [lindex $records 1] \
  -location [list [expr {$core_urx - $record_width}] $core_lly] -orientation R0

# LIST MACRO
set lists [macros_of $block fakeram_256x64]
if { [llength $lists] != 1 } {
  utl::error FLW 902 "expected one fakeram_256x64 list macro, found [llength $lists]"
}
set list_master [[$block findInst [lindex $lists 0]] getMaster]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set list_x [expr {($core_llx + $core_urx - $list_width) / 2.0}]
place_macro -macro_name [lindex $lists 0] -location [list $list_x $core_lly] -orientation R0

foreach name [concat $records $lists] {
  [$block findInst $name] setPlacementStatus FIRM
}

# M6 BAND
# The top routes its broadcast and drain over the tile in this band, so the
# tile keeps every M6 shape out of it, supply straps included.
set die [$block getDieArea]
set band_y [expr {int(round($::env(TILE_M6_BAND) * $dbu))}]
odb::dbObstruction_create $block [$tech findLayer M6] \
  [$die xMin] $band_y [$die xMax] [$die yMax]
