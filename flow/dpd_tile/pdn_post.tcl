# MEMORY PIN END VIAS
# Where an M5 strap overhangs the end of a memory's M4 supply pin, the grid
# generator draws the M4-M5 array with a pad as tall as the pin (0.096 um, an
# even multiple of the M4 width, against rule M4.W.3), reaching the pin's end,
# 24 nm from the memory's signal pin beside it (M4.S.2). Those arrays are
# removed. Every such pin keeps the full arrays of the straps that cross it
# inside its ends.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pad_layer [$tech findLayer M4]
set pad_width [$pad_layer getWidth]

proc pad_height {via layer} {
  foreach box [$via getBoxes] {
    if { [$box getTechLayer] eq $layer } {
      return [expr {[$box yMax] - [$box yMin]}]
    }
  }
  return 0
}

set faulty {}
foreach via [$block getVias] {
  set height [pad_height $via $pad_layer]
  if { $height > 0 && $height % $pad_width == 0 && ($height / $pad_width) % 2 == 0 } {
    lappend faulty [$via getName]
  }
}

set removed [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via ne "NULL" && [lsearch -exact $faulty [$via getName]] >= 0 } {
        dict incr removed "[$net getName] [$via getName]"
        odb::dbSBox_destroy $sbox
      }
    }
  }
}
dict for {key count} $removed {
  utl::info FLW 950 "removed $count memory pin end vias: $key"
}

source [file join [file dirname [info script]] .. common check_supply.tcl]
