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

source $::env(COMMON_FLOW_DIR)/cts_repair.tcl

# INPUT PORT BUFFERS
# Setup repair on the tree takes out buffers, the ports' own among them: six
# APB address inputs were left driving logic directly at t18. Each data input
# gets a buffer back beside its pin.
set dbu [$block getDbUnitsPerMicron]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [is_tree_buffer [[lindex $loads 0] getInst]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $x $y] -buffer_name port_input
  incr restored
}
utl::info FLW 939 "input port buffers put back: $restored"

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
