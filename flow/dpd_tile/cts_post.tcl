source [file join [file dirname $::env(POST_CTS_TCL)] .. common cts_post.tcl]

# MEMORY CLOCK BUFFERS
# A record macro's clock pin (25 fF in the kit's view) loads its leaf like
# some 40 flops: on r9 it joined a 47-register leaf 12 um from the driver,
# whose far registers saw 69 ps of clock slew at TT against 60. Each memory
# now hangs on a buffer of its own beside the driver of the leaf that
# cts_post.tcl chose for it, as the top's banks do.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
# A gated memory's clock gate loads the leaf with its own clock pin alone and
# drives the macro itself, so it takes no buffer, which would clock the macro
# a buffer's delay after the registers that write it.
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    utl::info FLW 948 "$inst_name on [[[$inst findITerm CLK] getNet] getName] without a memory clock buffer"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set leaf [$iterm getNet]
  set driver [net_driver $leaf]
  if { $driver eq "NULL" } {
    utl::error FLW 946 "no driver on [$leaf getName] for $inst_name"
  }
  set driver_box [[$driver getInst] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 947 "$inst_name/$pin_name clocked through clkbuf_memory_$count from [$leaf getName]"
  incr count
}

source [file join [file dirname $::env(POST_CTS_TCL)] .. common cts_repair.tcl]

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
