set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size { block name } {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# TILES
# Two rows of two. The south row keeps R0 with its ports facing north, the
# north row is mirrored (MX) so that its ports face south onto the same spine.
set tiles [instances_of $block dpd_tile]
if { [llength $tiles] != 4 } {
  utl::error FLW 930 "expected four dpd_tile instances, found [llength $tiles]"
}
lassign [master_size $block [lindex $tiles 0]] tile_width tile_height
set west_x $::env(TOP_TILE_MARGIN_X)
set east_x [expr {$west_x + $tile_width + $::env(TOP_TILE_CHANNEL)}]

source [file join [file dirname $::env(MACRO_PLACEMENT_TCL)] tile_rows.tcl]
lassign [tile_rows $block] south_dbu north_dbu spine_low_dbu spine_high_dbu
set south_y [expr {$south_dbu / double($dbu)}]
set north_y [expr {$north_dbu / double($dbu)}]
set spine_low [expr {$spine_low_dbu / double($dbu)}]
set spine_high [expr {$spine_high_dbu / double($dbu)}]
place_macro -macro_name [lindex $tiles 0] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [lindex $tiles 1] -location [list $east_x $south_y] -orientation R0 -exact
utl::info FLW 907 "south row at y = $south_y um"
place_macro -macro_name [lindex $tiles 2] -location [list $west_x $north_y] -orientation MX -exact
place_macro -macro_name [lindex $tiles 3] -location [list $east_x $north_y] -orientation MX -exact
utl::info FLW 935 "north row at y = $north_y um, [format %.3f [expr {$north_y - $spine_high}]] um above the spine"

# BANKS
# Four facing pairs in the middle of the spine, two each side of a wider gap
# at the mouth of the south channel. The kit's pins are on the macro's left
# edge, so the west bank of each pair is mirrored (MY) and both face the
# channel that holds the pair's arbiters and accumulate pipelines.
set banks [instances_of $block fakeregfile_128x64]
if { [llength $banks] != 8 } {
  utl::error FLW 931 "expected eight fakeregfile_128x64 banks, found [llength $banks]"
}
lassign [master_size $block [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $::env(TOP_BANK_CHANNEL)}]
set gap $::env(TOP_BANK_GAP)
set centre_gap $::env(TOP_CENTRE_GAP)
set row_width [expr {4 * $pair_width + 2 * $gap + $centre_gap}]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set bank_y [expr {($spine_low + $spine_high - $bank_height) / 2.0}]
set pair_x {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [expr {$middle - $row_width / 2.0 + $pair * ($pair_width + $gap)}]
  if { $pair >= 2 } {
    set x [expr {$x + $centre_gap - $gap}]
  }
  lappend pair_x $x
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] \
    -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $bank_width + $::env(TOP_BANK_CHANNEL)}] $bank_y] -orientation R0
}

# A bank's pins stand in a strip on its channel side: the east edge of a
# mirrored bank, the west edge of the other. Where an M5 track ran through
# them (the first bank of release 1.0, with its edge 18 nm past a track
# pitch; three unmirrored banks of the release 1.1 top, run t24), the router
# took them up on that one column beside the ends of the bank's supply
# stripes and left 420 and 767 violations there; the banks whose pins no
# track crosses routed clean. A track just beside the strip still laps over
# it: banks 6 and 7 of t38, with a track's wire 10 nm over their pins, kept
# 28 violations at those pins that no round of repair removed (t37, the same
# floorplan, had routed clean). Each bank therefore moves away from its
# channel until its strip lies between two tracks' wires, overlapping none.
set m5_layer [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5_layer]
set m5_half [expr {[$m5_layer getWidth] / 2}]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_pin [lindex [[lindex [[$bank_master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
set pin_reach [expr {[$bank_pin xMax] - [$bank_pin xMin]}]
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set direction [expr {$mirrored ? -1 : 1}]
  set shift 0
  while { 1 } {
    if { $mirrored } {
      set low_end [expr {[$box xMax] - $shift - $pin_reach}]
    } else {
      set low_end [expr {[$box xMin] + $shift}]
    }
    set track [expr {$m5_origin + int(floor(double($low_end - $m5_half - $m5_origin) / $m5_step) + 1) * $m5_step}]
    if { $track >= $low_end + $pin_reach + $m5_half } {
      break
    }
    incr shift 2
  }
  if { $shift > 0 } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + $direction * $shift}] [$box yMin]
    utl::info FLW 936 "$name moved $shift nm [expr {$mirrored ? "west" : "east"}], its pins clear of the M5 tracks' wires"
  }
}

foreach name [concat $tiles $banks] {
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Cells go in the spine only. The channels between tiles are under 14 um wide,
# where rows would get no taps, and the tiles cover the rest.
set low [expr {int(round($spine_low * $dbu))}]
set high [expr {int(round($spine_high * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < $low || [$box yMax] > $high } {
    odb::dbRow_destroy $row
  }
}

# SPINE REGIONS
# Each pair's arbiters and bank pipelines stay by their macros, and the APB
# registers sit in the gap at the mouth of the south channel. The placer
# keeps every other cell out of a region, so a region takes the logic around
# its registers as well, found by a breadth-first walk over nets of small
# fanout that stops at registers and macros. The other units take part in the
# walk without a region of their own, so that none of their logic is drawn
# into a pair. Strips between the regions stay open for the lane buses, port
# buffers and repair cells.
set free_strip $::env(TOP_FREE_STRIP)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set regions {}
for { set pair 0 } { $pair < 4 } { incr pair } {
  set x [lindex $pair_x $pair]
  set patterns {}
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend patterns u_bank_$bank.* u_arb_$bank.*
  }
  lappend regions [list pair_$pair [expr {$x - $gap / 2.0 + $free_strip}] \
    [expr {$x + $pair_width + $gap / 2.0 - $free_strip}] $patterns]
}

lappend regions [list apb [expr {$middle - $centre_gap / 2.0 + $free_strip}] \
  [expr {$middle + $centre_gap / 2.0 - $free_strip}] {u_apb_regs.* u_apb_reset.*}]

set free_units {u_distributor.* u_drain.* u_cdc.* u_crossbar.* u_pass_ctrl.* u_core_reset.*}
lappend regions [list free 0 0 $free_units]

# Seed registers
set owner [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    continue
  }
  foreach entry $regions {
    set matched 0
    foreach pattern [lindex $entry 3] {
      if { [string match $pattern [$inst getName]] } {
        dict set owner $inst [lindex $entry 0]
        lappend frontier $inst
        set matched 1
        break
      }
    }
    if { $matched } {
      break
    }
  }
}

# Logic around them
set max_fanout 24
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    set name [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked] } {
        continue
      }
      set pins [$net getITerms]
      if { [llength $pins] > $max_fanout } {
        continue
      }
      foreach other $pins {
        set neighbour [$other getInst]
        set master [$neighbour getMaster]
        if { [dict exists $owner $neighbour] || [$neighbour isFixed] || [$master isSequential]
             || [$master getType] ne "CORE" } {
          continue
        }
        dict set owner $neighbour $name
        lappend next $neighbour
      }
    }
  }
  set frontier $next
}

foreach entry [lrange $regions 0 end-1] {
  lassign $entry name low high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int(round($low * $dbu))}] [expr {int(round($spine_low * $dbu))}] \
    [expr {int(round($high * $dbu))}] [expr {int(round($spine_high * $dbu))}]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set counts [dict create]
dict for {inst name} $owner {
  if { $name ne "free" } {
    [dict get $groups $name] addInst $inst
  }
  dict incr counts $name
}
foreach entry $regions {
  set name [lindex $entry 0]
  if { ![dict exists $counts $name] } {
    utl::error FLW 932 "region $name matches no instance of [lindex $entry 3]"
  }
  utl::info FLW 933 "region $name: [dict get $counts $name] instances"
}
