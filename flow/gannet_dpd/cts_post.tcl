source $::env(COMMON_FLOW_DIR)/cts_post.tcl

# BANK CLOCK BUFFERS
# Banks that take the same leaf load it with their clock pins and a long wire:
# three banks shared one leaf at t15, and its 29 registers saw 180 ps of clock
# slew at sign-off against 60. Each bank now hangs on a buffer of its own,
# beside the driver of the leaf that cts_post.tcl chose for it.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set banks_pins [dict create]
foreach entry $::memory_clock_pins {
  dict lappend banks_pins [lindex $entry 0] [lindex $entry 1]
}
set count 0
dict for {inst_name pin_names} $banks_pins {
  set inst [$block findInst $inst_name]
  set leaf [[$inst findITerm [lindex $pin_names 0]] getNet]
  set driver [net_driver $leaf]
  if { $driver eq "NULL" } {
    utl::error FLW 937 "no driver on [$leaf getName] for $inst_name"
  }
  set driver_box [[$driver getInst] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$count]
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_bank_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 938 "$inst_name clocked through clkbuf_bank_$count from [$leaf getName]"
  incr count
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
