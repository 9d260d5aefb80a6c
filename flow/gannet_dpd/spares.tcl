# TOP SPARE GROUPS
# Made after the general islands (flow/common/spares.tcl), with its procs, and
# before the chains are stitched. Every flop here sits on a port's own clock
# net, never a gate's output, so that a new register loads in every cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set apb_clock_net [[$block findBTerm apb_pclk] getNet]
if { $clock_net eq "NULL" || $apb_clock_net eq "NULL" } {
  utl::error FLW 1110 "clk or apb_pclk has no net for the spare flops"
}

proc spare_centroid { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [spare_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ARBITER GROUPS
# One group beside each bank arbiter for the change of the arbitration rule.
# Besides 16 gates and two flops, each group holds the cells of the change's
# synthesized mask module for one arbiter, by master, so that the ECO builds
# the mask from spares. The ECO finds a group by its names, spare_<n>_tie and
# spare_<n>_<index>_<cell>, and the flops keep indices 16 and 17.
set anchor $::env(SPARE_ANCHOR)
set arbiter_masters {
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
  OAI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  AND4x2_ASAP7_75t_SL
}
lappend arbiter_masters {*}[lrepeat 4 AOI22x1_ASAP7_75t_SL] {*}[lrepeat 8 OA21x2_ASAP7_75t_SL] \
  {*}[lrepeat 8 XOR2x2_ASAP7_75t_R]

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp "^(.*?${anchor}\[^.\]*)\\." [$inst getName] -> key] } {
    dict lappend groups $key $inst
  }
}
if { [dict size $groups] != $::env(SPARE_GROUPS) } {
  utl::error FLW 1111 "found [dict size $groups] groups named by '$anchor', expected $::env(SPARE_GROUPS)"
}

set count 0
dict for {key members} $groups {
  set on_clock 0
  foreach inst $members {
    set clock_pin [$inst findITerm CLK]
    if { [[$inst getMaster] isSequential] && $clock_pin ne "NULL" && [$clock_pin getNet] eq $clock_net } {
      set on_clock 1
    }
  }
  if { !$on_clock } {
    utl::error FLW 1112 "no register of $key on the clk port's net"
  }
  lassign [spare_centroid $members] x y
  spare_island $block "spare_$count" $x $y $arbiter_masters $clock_net
  utl::info FLW 1113 "spare group $count beside $key: [llength $arbiter_masters] cells and their ties"
  incr count
}

# REGISTER ISLAND
# Beside the APB registers and the APB side of the crossing: enough to rewrite
# one 32-bit register, with its two flops on apb_pclk, which puts them in the
# APB domain's chain. A sticky bit with a synchronous reset, built beside the
# register's old next state so that the change adds no load to the data that
# reaches the register from afar, takes an AOI21, two NAND2 and an OAI21 from
# flops that have QN alone: 17 bits take 17, 34 and 17, and the decode of the
# write a few NAND2 and inverters more. The first layout, which loaded the
# crossing's far data nets instead, broke 34 slew and load limits.
# The cells stand SPARE_ROOM um apart, so that a change in metal alone finds
# free M1 and M2 tracks to reach each input of a cell on its own.
set register_masters [concat \
  [lrepeat 17 AOI21x1_ASAP7_75t_L] [lrepeat 17 OAI21x1_ASAP7_75t_L] \
  [lrepeat 40 NAND2x1_ASAP7_75t_L] [lrepeat 8 OR2x2_ASAP7_75t_L] \
  [lrepeat 8 INVx1_ASAP7_75t_L] [lrepeat 2 BUFx2_ASAP7_75t_L] \
  TIEHIx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L]

set apb_cells {}
foreach inst [$block getInsts] {
  if { [string match u_apb_regs.* [$inst getName]] } {
    lappend apb_cells $inst
  }
}
if { [llength $apb_cells] == 0 } {
  utl::error FLW 1114 "no cells of u_apb_regs to place the register island beside"
}
lassign [spare_centroid $apb_cells] x y
set site [spare_site $block $x $y [expr {20.0 * $dbu}]]
if { $site eq "" } {
  utl::error FLW 1115 "no free site within 20 um of u_apb_regs for the register island"
}
spare_island $block spare_regs {*}$site $register_masters $apb_clock_net $::env(SPARE_ROOM)
utl::info FLW 1116 "register island at ([format %.2f [expr {[lindex $site 0] / double($dbu)}]], [format %.2f [expr {[lindex $site 1] / double($dbu)}]]) um, [llength $register_masters] cells and their ties"

# CORE ISLAND
# Between the core side of the crossing (its registers clocked from clk) and
# the pass control.
set core_masters [concat $general_masters NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L]

set crossing_registers {}
set control_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_cdc.* $name] && [[$inst getMaster] isSequential]
       && [clock_root [$inst findITerm CLK]] eq "clk" } {
    lappend crossing_registers $inst
  } elseif { [string match u_pass_ctrl.* $name] } {
    lappend control_cells $inst
  }
}
if { [llength $crossing_registers] == 0 || [llength $control_cells] == 0 } {
  utl::error FLW 1117 "[llength $crossing_registers] clk registers in u_cdc and [llength $control_cells] cells in u_pass_ctrl"
}
lassign [spare_centroid $crossing_registers] x0 y0
lassign [spare_centroid $control_cells] x1 y1
set site [spare_site $block [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {20.0 * $dbu}]]
if { $site eq "" } {
  utl::error FLW 1118 "no free site within 20 um between u_cdc and u_pass_ctrl for the core island"
}
spare_island $block spare_core {*}$site $core_masters $clock_net $::env(SPARE_ROOM)
utl::info FLW 1119 "core island at ([format %.2f [expr {[lindex $site 0] / double($dbu)}]], [format %.2f [expr {[lindex $site 1] / double($dbu)}]]) um, [llength $core_masters] cells and their ties, [llength $crossing_registers] crossing registers on clk"
