# SPARE CELL ISLANDS
# Gate inputs and flop D pins take the island's TIELO. With all inputs low
# every gate's output is defined (NAND, NOR, AOI, OAI and INV high, XOR, BUF,
# AND and OA low), so no input needs a one, and the TIEHI stands unloaded as
# the island's source of logic high. Gates and ties are dont_touch. Flops stay
# free, because a dont_touch flop stops the clock tree builder. Island cells
# stay FIXED through the second global placement, which starts again from the
# centre, and are released for legalization after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro boxes grown by the rows' halo, in dbu.
proc spare_keepouts { block } {
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  return $boxes
}

# The extent of the standard-cell rows, in dbu.
proc spare_rows_box { block } {
  set extent ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $extent eq "" } {
      set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $extent x0 y0 x1 y1
    set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  return $extent
}

# The nearest point to (x, y), within reach, that keeps SPARE_CLEARANCE from
# every macro keep-out and from the edge of the rows, and SPARE_PORT_BAND from
# the port edges; "" where none does. A channel narrower than twice the
# clearance holds no island.
proc spare_site { block x y reach } {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {$::env(SPARE_CLEARANCE) * $dbu}]
  set band [expr {$::env(SPARE_PORT_BAND) * $dbu}]
  set die [$block getDieArea]
  lassign [spare_rows_box $block] low_x low_y high_x high_y
  set low_x [expr {$low_x + $clearance}]
  set low_y [expr {$low_y + $clearance}]
  set high_x [expr {$high_x - $clearance}]
  set high_y [expr {$high_y - $clearance}]
  foreach edge $::env(SPARE_PORT_EDGES) {
    switch $edge {
      left { set low_x [expr {max($low_x, [$die xMin] + $band)}] }
      right { set high_x [expr {min($high_x, [$die xMax] - $band)}] }
      bottom { set low_y [expr {max($low_y, [$die yMin] + $band)}] }
      top { set high_y [expr {min($high_y, [$die yMax] - $band)}] }
    }
  }
  set keepouts [spare_keepouts $block]

  set step [expr {round(0.54 * $dbu)}]
  set steps [expr {int($reach / $step)}]
  set best ""
  set best_distance 0
  for { set i -$steps } { $i <= $steps } { incr i } {
    for { set j -$steps } { $j <= $steps } { incr j } {
      set px [expr {$x + $i * $step}]
      set py [expr {$y + $j * $step}]
      set distance [expr {hypot($i * $step, $j * $step)}]
      if { $distance > $reach || ($best ne "" && $distance >= $best_distance)
           || $px < $low_x || $px > $high_x || $py < $low_y || $py > $high_y } {
        continue
      }
      set free 1
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $px, 0, $px - $x1)}]
        set dy [expr {max($y0 - $py, 0, $py - $y1)}]
        if { hypot($dx, $dy) < $clearance } {
          set free 0
          break
        }
      }
      if { $free } {
        set best [list $px $py]
        set best_distance $distance
      }
    }
  }
  return $best
}

# A TIELO of an island and its net: ${prefix}_tie and ${prefix}_low for the
# first, with _<count> added for each further one.
proc spare_tie { block prefix count } {
  set suffix [expr {$count == 0 ? "" : "_$count"}]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] "${prefix}_tie$suffix"]
  [$tie findITerm L] connect [odb::dbNet_create $block "${prefix}_low$suffix"]
  return $tie
}

# One island at (x, y): the masters in order as ${prefix}_<index>_<cell>, each
# TIELO ahead of the cells that it ties, laid in lines about 6 um long with gap
# um between cells. A TIELO takes at most SPARE_TIE_LOADS pins.
proc spare_island { block prefix x y masters clock_net { gap 0 } } {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if { $scan_enable eq "NULL" } {
    utl::error FLW 1100 "scan_en has no net for the spare flops of $prefix"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set line_length [expr {round(6.0 * $dbu)}]
  set space [expr {int(ceil($gap * $dbu / double($site_width))) * $site_width}]

  set cells {}
  set ties 0
  set loads $::env(SPARE_TIE_LOADS)

  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 1101 "no master $master_name for $prefix"
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master_name "" cell
    set inst [odb::dbInst_create $block $master "${prefix}_${index}_$cell"]
    if { [string match TIEHI* $cell] } {
      [$inst findITerm H] connect [odb::dbNet_create $block "${prefix}_high"]
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI {}
        default {
          if { $loads == $::env(SPARE_TIE_LOADS) } {
            set tie [spare_tie $block $prefix $ties]
            lappend cells $tie
            set low [[$tie findITerm L] getNet]
            set loads 0
            incr ties
          }
          $iterm connect $low
          incr loads
        }
      }
    }
    lappend cells $inst
    incr index
  }

  set offset 0
  set line 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $offset > 0 && $offset + $width > $line_length } {
      set offset 0
      incr line
    }
    $inst setLocation [expr {$x - $line_length / 2 + $offset}] [expr {$y + $line * $row_height}]
    $inst setPlacementStatus FIRM
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
    incr offset [expr {$width + $space}]
  }
  return $cells
}

# The clock net of the scan flop nearest to (x, y), the spare flops' leaf. A
# leaf behind a gate that synthesis inferred is passed over: the sign-off's
# equivalence check left the next state of the 12 spare flops on such leaves
# undecided (r15), and decided those on clk and behind the RTL's own gates.
proc spare_nearest_clock { block x y } {
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set gate "NULL"
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate ne "NULL" && ![string match *u_icg* [$gate getName]] } {
      continue
    }
    lassign [spare_centre $inst] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    return "NULL"
  }
  return [[$best findITerm CLK] getNet]
}

# GENERAL ISLANDS
# A grid of about SPARE_PITCH over the rows' extent. A point inside a keep-out,
# a narrow channel or the port band moves to the nearest free site within half
# a pitch, or is dropped.
set general_masters {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  XOR2xp5_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  TIEHIx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
}

lassign [spare_rows_box $block] rows_x0 rows_y0 rows_x1 rows_y1
set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
set columns [expr {max(1, round(($rows_x1 - $rows_x0) / $pitch))}]
set lines [expr {max(1, round(($rows_y1 - $rows_y0) / $pitch))}]
set step_x [expr {($rows_x1 - $rows_x0) / double($columns)}]
set step_y [expr {($rows_y1 - $rows_y0) / double($lines)}]
utl::info FLW 1102 "spare grid: $columns by $lines points, [format %.2f [expr {$step_x / $dbu}]] by [format %.2f [expr {$step_y / $dbu}]] um"

set islands 0
set dropped 0
for { set line 0 } { $line < $lines } { incr line } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr {round($rows_x0 + ($column + 0.5) * $step_x)}]
    set y [expr {round($rows_y0 + ($line + 0.5) * $step_y)}]
    set site [spare_site $block $x $y [expr {min($step_x, $step_y) / 2}]]
    if { $site eq "" } {
      utl::info FLW 1103 "spare grid point at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um has no free site; dropped"
      incr dropped
      continue
    }
    lassign $site sx sy
    if { $::env(SPARE_CLOCK) eq "nearest" } {
      set clock_net [spare_nearest_clock $block $sx $sy]
    } else {
      set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
    }
    if { $clock_net eq "NULL" } {
      utl::error FLW 1104 "no clock net for spare island $islands"
    }
    spare_island $block "spare_island_$islands" $sx $sy $general_masters $clock_net
    utl::info FLW 1105 "spare island $islands at ([format %.2f [expr {$sx / double($dbu)}]], [format %.2f [expr {$sy / double($dbu)}]]) um, flops on [$clock_net getName]"
    incr islands
  }
}
utl::info FLW 1106 "spare islands: $islands placed, $dropped grid points dropped"
