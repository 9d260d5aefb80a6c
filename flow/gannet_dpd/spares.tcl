# SPARE CELLS
# A group beside each bank arbiter for the planned change of the arbitration
# rule, which needs about 100 gates and eight flops in all. Gate inputs are
# tied low through the group's own tie cell and the gates are dont_touch.
# The flops sit on the arbiter's clock net with D, SI and SE tied low and
# stay free, because a dont_touch flop stops the clock tree builder. That net
# is the clk port's own, never a gate's output, so the new register of the
# change loads in every cycle.
set block [ord::get_db_block]
set db [ord::get_db]
set anchor $::env(SPARE_ANCHOR)

set spare_gates {
  NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 AOI21x1 AOI21x1
  OAI21x1 OAI21x1 AND2x2 OR2x2 XOR2x1 INVx1 INVx1 BUFx2
}
set spare_flops {SDFHx1 SDFHx1}
set threshold L

# GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp "^(.*?${anchor}\[^.\]*)\\." [$inst getName] -> key] } {
    dict lappend groups $key $inst
  }
}
if { [dict size $groups] != $::env(SPARE_GROUPS) } {
  utl::error FLW 940 "found [dict size $groups] groups named by '$anchor', expected $::env(SPARE_GROUPS)"
}

set count 0
dict for {key members} $groups {
  set x 0
  set y 0
  set clock_net "NULL"
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    set clock_pin [$inst findITerm CLK]
    if { $clock_net eq "NULL" && $clock_pin ne "NULL" && [[$inst getMaster] isSequential] } {
      set candidate [$clock_pin getNet]
      if { $candidate ne "NULL" && [$candidate getBTerms] ne "" } {
        set clock_net $candidate
      }
    }
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  if { $clock_net eq "NULL" } {
    utl::error FLW 941 "no register on the clk port's net in $key to give the spare flops their clock"
  }

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$threshold] "spare_${count}_tie"]
  set low [odb::dbNet_create $block "spare_${count}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set index 0
  foreach cell [concat $spare_gates $spare_flops] {
    set master [$db findMaster ${cell}_ASAP7_75t_$threshold]
    if { $master eq "NULL" } {
      utl::error FLW 942 "no master ${cell}_ASAP7_75t_$threshold"
    }
    set inst [odb::dbInst_create $block $master "spare_${count}_${index}_$cell"]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [expr {[[$iterm getMTerm] getName] eq "CLK" ? $clock_net : $low}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if { ![$master isSequential] } {
      $inst setDoNotTouch 1
    }
    incr index
  }
  utl::info FLW 943 "spare group $count beside $key: [llength $spare_gates] gates, [llength $spare_flops] flops"
  incr count
}
