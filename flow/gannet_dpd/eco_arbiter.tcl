# ROUTED ECO: TOTAL-FIRST ARBITRATION
# Each bank arbiter gets the eligibility mask between its requests and its
# round robin, and a new register, total_won, with its next state. Both come
# from synthesis of the patched arbiter (ECO_CONE). The routed netlist is flat
# and only its registers have names, so the request, grant and reset nets of
# each arbiter are found by their function. Cells come from the arbiter's
# spare group where its masters serve, and new cells otherwise; the register
# is one of the group's spare flops, already on the arbiter's clock leaf, and
# joins the nearest scan chain. Only the new cells move, and only the nets
# that changed are routed again; the arbitration paths are then repaired
# (eco_repair.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_base.odb 5_eco_base.sdc
set_propagated_clock [all_clocks]
set script_dir [file dirname [info script]]
source $script_dir/eco_logic.tcl
source $script_dir/eco_netlist.tcl
source $script_dir/eco_layout.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set lanes 8
set banks 8
set mask_module $::env(ECO_MASK_MODULE)
set register_name $::env(ECO_REGISTER)

proc base_type { master_name } {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name "" type
  return $type
}

# The function of a master, without drive strength and threshold: XOR2 for XOR2x2_ASAP7_75t_R.
proc family { master_name } {
  regsub {x[0-9p]+[a-z]*$} [base_type $master_name] "" name
  return $name
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc fanout_names { net } {
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# THE CONE OF THE PATCHED ARBITER
# Taken from synthesis: every cell of the mask module, and in the arbiter the
# new register with the cells behind its next state and behind the mask's
# inputs, up to the nets that the layout already has. Those border nets must
# be the request decode, the grant, the arbiter's ports or the register itself.
set modules [eco_read_netlist $::env(ECO_CONE)]
if { ![dict exists $modules $mask_module] || ![dict exists $modules dpd_bank_arbiter] } {
  utl::error FLW 980 "$::env(ECO_CONE) holds no $mask_module or no dpd_bank_arbiter"
}
set mask_cells [dict get $modules $mask_module cells]
set arbiter [dict get $modules dpd_bank_arbiter]
set arbiter_ports [dict get $arbiter ports]

set mask_instance ""
set register ""
dict for {name cell} [dict get $arbiter cells] {
  lassign $cell master pins
  if { $master eq $mask_module } {
    set mask_instance $name
  } elseif { [regexp "^${register_name}(\\\$|$)" $name] } {
    set register $name
  }
}
if { $mask_instance eq "" || $register eq "" } {
  utl::error FLW 981 "the cone has no instance of $mask_module or no register $register_name"
}
lassign [dict get $arbiter cells $register] register_master register_pins
if { ![string match DFFHQN* $register_master] } {
  utl::error FLW 981 "register $register is a $register_master, where a DFFHQN was expected"
}
set state_net [lindex [dict get $register_pins QN] 0]
set next_net [lindex [dict get $register_pins D] 0]

# Mask ports to the arbiter's nets, bit by bit.
set mask_alias [dict create]
set mask_output ""
lassign [dict get $arbiter cells $mask_instance] master instance_pins
dict for {port direction} [dict get $modules $mask_module ports] {
  set inner [eco_port_bits $mask_module $port]
  set outer [dict get $instance_pins $port]
  if { [llength $inner] != [llength $outer] } {
    utl::error FLW 982 "$mask_instance pin $port has [llength $outer] bits, the module [llength $inner]"
  }
  foreach bit $inner net $outer {
    dict set mask_alias $bit $net
  }
  if { $direction eq "output" } {
    if { $mask_output ne "" || [llength $inner] != $lanes } {
      utl::error FLW 982 "$mask_module must have one output of $lanes bits"
    }
    set mask_output $port
  }
}

# Roles of the border nets.
set roles [dict create]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  dict set roles "request\[$lane\]" [list request $lane]
  dict set roles "grant\[$lane\]" [list grant $lane]
  dict set roles "lane_total\[$lane\]" [list total $lane]
}
dict set roles rst [list reset 0]
dict set roles $state_net [list state 0]

# Drivers in the arbiter module, for the walk back from the register and the mask.
set arbiter_drivers [dict create]
dict for {name cell} [dict get $arbiter cells] {
  lassign $cell master pins
  if { $name eq $mask_instance } {
    foreach bit [dict get $instance_pins $mask_output] {
      dict set arbiter_drivers $bit $name
    }
    continue
  }
  set db_master [$db findMaster $master]
  if { $db_master eq "NULL" } {
    utl::error FLW 983 "no master $master for cone cell $name"
  }
  dict for {pin bits} $pins {
    set mterm [$db_master findMTerm $pin]
    if { $mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT" } {
      foreach bit $bits {
        dict set arbiter_drivers $bit $name
      }
    }
  }
}

set piece_cells {}
set stack [list $next_net]
dict for {port direction} [dict get $modules $mask_module ports] {
  if { $direction eq "input" } {
    foreach bit [dict get $instance_pins $port] {
      lappend stack $bit
    }
  }
}
set visited [dict create]
while { [llength $stack] > 0 } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if { [dict exists $visited $net] } {
    continue
  }
  dict set visited $net 1
  if { [dict exists $roles $net] } {
    continue
  }
  if { ![dict exists $arbiter_drivers $net] } {
    utl::error FLW 984 "the cone reaches $net, which is no request, grant, port or new register"
  }
  set name [dict get $arbiter_drivers $net]
  if { $name eq $mask_instance || $name eq $register } {
    utl::error FLW 984 "the cone loops through $name at $net"
  }
  lassign [dict get $arbiter cells $name] master pins
  if { [[$db findMaster $master] isSequential] } {
    utl::error FLW 984 "the cone reaches register $name, which the layout has already"
  }
  if { $name ni $piece_cells } {
    lappend piece_cells $name
  }
  set db_master [$db findMaster $master]
  dict for {pin bits} $pins {
    if { [[$db_master findMTerm $pin] getIoType] eq "INPUT" } {
      lappend stack {*}$bits
    }
  }
}
utl::info FLW 985 "cone of each arbiter: [dict size $mask_cells] cells in $mask_module, [llength $piece_cells] before them and the register, and $register"

# SPARE GROUPS
# The groups of one half of the spine lie within a few um of each other, and
# the arbiters there overlap. Each group serves one arbiter, in the pairing
# with the least sum of distances from the group's tie cell to the centroid
# of the arbiter's registers.
set arbiter_flops [dict create]
set spares [dict create]
set grant_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_arb_([0-9]+)\.} $name -> bank] && [[$inst getMaster] isSequential] } {
    dict lappend arbiter_flops $bank $inst
  } elseif { [string match {u_crossbar.lane_grant*} $name] && [[$inst getMaster] isSequential] } {
    lappend grant_flops $inst
  } elseif { [regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} $name -> group index type] } {
    dict lappend spares $group $inst
  }
}
if { [dict size $arbiter_flops] != $banks || [dict size $spares] != $banks } {
  utl::error FLW 986 "found [dict size $arbiter_flops] arbiters and [dict size $spares] spare groups, expected $banks of each"
}
set groups [lsort -integer [dict keys $spares]]
foreach bank [lsort -integer [dict keys $arbiter_flops]] {
  set x 0
  set y 0
  set flops [dict get $arbiter_flops $bank]
  foreach flop $flops {
    lassign [centre $flop] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set middle [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  foreach group $groups {
    set apart($bank,$group) [distance $middle [centre [$block findInst "spare_${group}_tie"]]]
  }
}

proc best_pairing { bank free sum } {
  global apart best_sum best_pairs pairs banks
  if { $bank == $banks } {
    if { $best_sum < 0 || $sum < $best_sum } {
      set best_sum $sum
      set best_pairs $pairs
    }
    return
  }
  foreach group $free {
    set total [expr {$sum + $apart($bank,$group)}]
    if { $best_sum >= 0 && $total >= $best_sum } {
      continue
    }
    lappend pairs $bank $group
    best_pairing [expr {$bank + 1}] [lsearch -all -inline -not -exact $free $group] $total
    set pairs [lrange $pairs 0 end-2]
  }
}
set best_sum -1
set best_pairs {}
set pairs {}
best_pairing 0 $groups 0
set group_of [dict create {*}$best_pairs]
dict for {bank group} $group_of {
  utl::info FLW 986 "u_arb_$bank takes spare group $group, [format %.1f [expr {$apart($bank,$group) / double($dbu)}]] um from its registers"
}

# SIMULATION
# Random values on every source of the arbiters' cones, 4096 patterns.
set ::eco_width 4096
set ::eco_mask [expr {(1 << $::eco_width) - 1}]
set mask $::eco_mask
expr {srand(7)}

# Lane l is pipe l % 2 of tile l / 2. Its bank is slot[2:0].
proc tile_pin { lane pin bit } {
  set tile [[ord::get_db_block] findInst "u_tile_[expr {$lane / 2}]"]
  set iterm [$tile findITerm "$pin\[$bit\]"]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 987 "u_tile_[expr {$lane / 2}] pin $pin\[$bit\] is not connected"
  }
  return [$iterm getNet]
}

# RESET
# The arbiters' reset is the core reset synchronizer's output: the pin in
# test mode, else the registered reset (dpd_reset_sync).
set reset_pin [[$block findBTerm rst_n] getNet]
set test_pin [[$block findBTerm test_mode] getNet]
set reset_register [$block findInst {u_core_reset.rst_q$_DFF_P_}]
if { $reset_register eq "NULL" } {
  utl::error FLW 987 "no register u_core_reset.rst_q"
}
set reset_state [[$reset_register findITerm QN] getNet]

set edits [dict create]
set proof_count 0
for { set bank 0 } { $bank < $banks } { incr bank } {
  set sinks {}
  set leads [dict create]
  foreach inst [concat [dict get $arbiter_flops $bank] $grant_flops] {
    lappend sinks [[$inst findITerm D] getNet]
    if { [regexp {leads\\\[([0-9]+)\\\]\\\[([0-9]+)\\\]} [$inst getName] -> lead trail] } {
      dict set leads $lead,$trail [[$inst findITerm QN] getNet]
    }
  }
  lassign [eco_cone $sinks] cells sources
  set values [dict create]
  foreach source $sources {
    dict set values [$source getId] [eco_random_word]
  }
  foreach extra [list $reset_pin $test_pin $reset_state] {
    if { ![dict exists $values [$extra getId]] } {
      utl::error FLW 987 "[$extra getName] does not reach u_arb_$bank"
    }
  }
  set values [eco_simulate $cells $values]
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  proc value { net } {
    upvar values values
    return [dict get $values [$net getId]]
  }

  # Target functions.
  set request_support [dict create]
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set pipe [expr {$lane % 2}]
    set support [list [tile_pin $lane acc_valid $pipe]]
    set word [value [lindex $support 0]]
    set function "\$var([[lindex $support 0] getId])"
    for { set bit 0 } { $bit < 3 } { incr bit } {
      set slot [tile_pin $lane acc_slot [expr {10 * $pipe + $bit}]]
      lappend support $slot
      if { ($bank >> $bit) & 1 } {
        set word [expr {$word & [value $slot]}]
        append function " & \$var([$slot getId])"
      } else {
        set word [expr {$word & ~[value $slot] & $mask}]
        append function " & ~\$var([$slot getId])"
      }
    }
    set request($lane) $word
    dict set request_support $lane [list $support $function]
  }
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set word $request($lane)
    for { set other 0 } { $other < $lanes } { incr other } {
      if { $other < $lane } {
        set ahead [expr {~[value [dict get $leads $other,$lane]] & $mask}]
        set word [expr {$word & ~($request($other) & $ahead) & $mask}]
      } elseif { $other > $lane } {
        set ahead [expr {~[value [dict get $leads $lane,$other]] & $mask}]
        set word [expr {$word & ~($request($other) & ~$ahead) & $mask}]
      }
    }
    set grant($lane) $word
  }
  set test [value $test_pin]
  set reset [expr {($test & ~[value $reset_pin]) | (~$test & ~[value $reset_state])}]
  set reset [expr {$reset & $mask}]

  # REQUESTS
  # Every copy of a request, true or inverted, lies behind one root net
  # through buffers and inverters. The mask reads the true copy nearest the
  # root, which is proved over its four inputs. The loads on the way to it
  # move to the eligible net, or to its inverse where the way is inverted,
  # so every copy further on carries the mask's result.
  set bank_edits [dict create]
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set polarity [dict create]
    foreach net $nets {
      set word [value $net]
      if { $word == $request($lane) } {
        dict set polarity [$net getId] 1
      } elseif { $word == (~$request($lane) & $mask) } {
        dict set polarity [$net getId] 0
      }
    }
    set roots {}
    set copies {}
    foreach net $nets {
      if { ![dict exists $polarity [$net getId]] } {
        continue
      }
      lappend copies $net
      set behind 0
      foreach iterm [[[eco_driver $net] getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $polarity [[$iterm getNet] getId]] } {
          set behind 1
        }
      }
      if { !$behind } {
        lappend roots $net
      }
    }
    if { [llength $roots] != 1 } {
      utl::error FLW 988 "u_arb_$bank request $lane: [llength $roots] root nets among [llength $copies] copies"
    }
    set root [lindex $roots 0]

    # Walk the copies from the root, breadth first, to the first true one.
    set parent [dict create [$root getId] ""]
    set front [list $root]
    set reached [list $root]
    set true_copy ""
    while { [llength $front] > 0 } {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if { $true_copy eq "" && [dict get $polarity [$net getId]] } {
        set true_copy $net
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![regexp {^(BUF|INV|HB)} [base_type [[$inst getMaster] getName]]] } {
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $reached } {
            lappend reached [$out getNet]
            lappend front [$out getNet]
            dict set parent [[$out getNet] getId] $iterm
          }
        }
      }
    }
    foreach net $copies {
      if { $net ni $reached } {
        utl::error FLW 988 "u_arb_$bank request $lane: [$net getName] carries it apart from the root [$root getName]"
      }
    }
    if { $true_copy eq "" } {
      utl::error FLW 988 "u_arb_$bank request $lane: no copy in true form"
    }
    lassign [dict get $request_support $lane] support function
    if { ![eco_prove $true_copy $support $function] } {
      utl::error FLW 989 "u_arb_$bank request $lane: [$true_copy getName] is not the request over its inputs"
    }
    incr proof_count

    # Loads to move: those of the nets from the root to the true copy, but
    # for the cells on that way.
    set way {}
    set net $true_copy
    while { 1 } {
      set way [linsert $way 0 $net]
      set iterm [dict get $parent [$net getId]]
      if { $iterm eq "" } {
        break
      }
      set net [$iterm getNet]
    }
    set moves {}
    foreach net $way {
      set next [lindex $way [expr {[lsearch $way $net] + 1}]]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { $next ne "" && [dict get $parent [$next getId]] eq $iterm } {
          continue
        }
        lappend moves [list $iterm [dict get $polarity [$net getId]]]
      }
    }
    dict set bank_edits request $lane $true_copy
    dict set bank_edits moves $lane $moves
    dict set bank_edits total $lane [tile_pin $lane acc_total [expr {$lane % 2}]]
  }

  # GRANTS
  # The D net of the winner register, which is the grant gated by the reset:
  # the cone ANDs its next state with the inverted reset, so it gives the same
  # register as the grant itself. A net of the grant in true form was once
  # taken where the random patterns matched one, but a net that differs from
  # the grant only on a rare input can match too: on t29 one arbiter took an
  # AND gate ahead of the grant's last gate, and the sign-off's equivalence
  # failed. The register's D net is the grant by the base's structure, and the
  # patterns only confirm it.
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set winner [$block findInst "u_arb_$bank.win_lane\\\[$lane\\\]\$_SDFF_PP0_"]
    if { $winner eq "NULL" } {
      utl::error FLW 990 "u_arb_$bank: no register win_lane\[$lane\]"
    }
    set found [[$winner findITerm D] getNet]
    if { [value $found] != ($grant($lane) & ~$reset & $mask) } {
      utl::error FLW 990 "u_arb_$bank grant $lane: win_lane\[$lane\]/D is not the gated grant"
    }
    dict set bank_edits grant $lane $found
  }

  # The reset copy with a load nearest to the spare group, proved over its three inputs.
  set group [dict get $group_of $bank]
  set place [centre [$block findInst "spare_${group}_tie"]]
  set found ""
  set best 0
  foreach net $nets {
    if { [value $net] != $reset } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set d [distance $place [centre [$iterm getInst]]]
        if { $found eq "" || $d < $best } {
          set found $net
          set best $d
        }
      }
    }
  }
  if { $found eq "" } {
    utl::error FLW 991 "u_arb_$bank: no copy of the reset in true form"
  }
  set function "(\$var([$test_pin getId]) & ~\$var([$reset_pin getId])) | (~\$var([$test_pin getId]) & ~\$var([$reset_state getId]))"
  if { ![eco_prove $found [list $reset_pin $test_pin $reset_state] $function] } {
    utl::error FLW 991 "u_arb_$bank: [$found getName] is not the reset over its inputs"
  }
  incr proof_count
  dict set bank_edits reset 0 $found
  dict set edits $bank $bank_edits
}
utl::info FLW 992 "request and reset nets of $banks arbiters found; $proof_count proved over their inputs"

# EDITS
remove_fillers
global_route -start_incremental
set new_cells {}
set used_spares {}
set touched_nets {}
set registers {}
set summary [open $report_dir/eco_arbiter.rpt w]
puts $summary "bank group cell master kind"

proc new_net { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

for { set bank 0 } { $bank < $banks } { incr bank } {
  set bank_edits [dict get $edits $bank]
  set group [dict get $group_of $bank]
  set place [centre [$block findInst "spare_${group}_tie"]]
  set prefix "u_arb_$bank."
  set free [dict create]
  set spare_flops {}
  foreach inst [dict get $spares $group] {
    set type [family [[$inst getMaster] getName]]
    if { [[$inst getMaster] isSequential] } {
      lappend spare_flops $inst
    } elseif { ![string match TIE* $type] } {
      dict lappend free $type $inst
    }
  }

  # The register: a spare flop of the group, on the arbiter's clock leaf. A
  # flop that the base stitched into a chain keeps its place there, and its
  # QN net, which drives the next scan input, carries the state.
  if { [llength $spare_flops] == 0 } {
    utl::error FLW 994 "spare group $group has no flop"
  }
  set flop [lindex $spare_flops 0]
  set spare_name [$flop getName]
  set chained [expr {[eco_driver [[$flop findITerm SI] getNet]] ne "NULL"}]

  # Cone nets in the layout: the border nets by their role, new nets otherwise.
  set net_map [dict create]
  if { $chained } {
    dict set net_map "A:$state_net" [[$flop findITerm QN] getNet]
  }
  proc map_net { scope name } {
    upvar net_map net_map roles roles bank_edits bank_edits prefix prefix mask_alias mask_alias
    if { [string match "1'b*" $name] } {
      utl::error FLW 993 "the cone ties a pin to $name, which the ECO does not build"
    }
    if { $scope eq "M" } {
      if { [dict exists $mask_alias $name] } {
        return [map_net A [dict get $mask_alias $name]]
      }
      set key "M:$name"
      set layout_name "${prefix}u_eligible.[string map {[ _ ] {}} $name]"
    } else {
      set key "A:$name"
      if { [dict exists $roles $name] } {
        lassign [dict get $roles $name] role lane
        if { $role ne "state" } {
          return [dict get $bank_edits $role $lane]
        }
      }
      set layout_name "${prefix}[string map {[ _ ] {}} $name]"
    }
    if { ![dict exists $net_map $key] } {
      dict set net_map $key [new_net $layout_name]
    }
    return [dict get $net_map $key]
  }

  # Cells: a spare of the same function where the group has one left, else a
  # new cell. A spare keeps its drive and threshold.
  set cone_cells {}
  dict for {name cell} $mask_cells {
    lappend cone_cells [list M $name {*}$cell "${prefix}u_eligible.$name"]
  }
  foreach name $piece_cells {
    lappend cone_cells [list A $name {*}[dict get $arbiter cells $name] "${prefix}$name"]
  }
  foreach item $cone_cells {
    lassign $item scope name master pins layout_name
    set type [family $master]
    if { [dict exists $free $type] && [llength [dict get $free $type]] > 0 } {
      set inst [lindex [dict get $free $type] 0]
      dict set free $type [lrange [dict get $free $type] 1 end]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
          touch [$iterm getNet]
          $iterm disconnect
        }
      }
      lappend used_spares [$inst getName]
      puts $summary "$bank $group [$inst getName] [[$inst getMaster] getName] spare for $layout_name"
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $layout_name]
      if { $inst eq "NULL" } {
        utl::error FLW 993 "could not create $layout_name ($master)"
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      lappend new_cells $layout_name
      puts $summary "$bank $group $layout_name $master new"
    }
    dict for {pin bits} $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm eq "NULL" || [llength $bits] != 1 } {
        utl::error FLW 993 "[$inst getName] pin $pin does not take [join $bits]"
      }
      set net [map_net $scope [lindex $bits 0]]
      $iterm connect $net
      touch $net
    }
  }

  # The register's next state, and its chain where the base left it in none.
  set pins [expr {$chained ? {D} : {D SE SI QN}}]
  foreach pin $pins {
    set iterm [$flop findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
  }
  [$flop findITerm D] connect [map_net A $next_net]
  if { !$chained } {
    [$flop findITerm QN] connect [map_net A $state_net]
  }
  touch [map_net A $next_net]
  touch [map_net A $state_net]
  if { ![$flop rename "${prefix}$register"] } {
    utl::error FLW 994 "could not name $spare_name ${prefix}$register"
  }
  lappend used_spares $spare_name
  lappend registers [list $bank $flop $spare_name $chained]
  puts $summary "$bank $group $spare_name [[$flop getMaster] getName] spare for ${prefix}$register"

  # Requests: their loads move behind the mask. Where the request's root is
  # inverted, its own loads take the mask's result through a new inverter,
  # which drives up to nine grant gates.
  set inverse_master INVx3_ASAP7_75t_SL
  set mask_bits [dict get $instance_pins $mask_output]
  set port_bits [eco_port_bits $mask_module $mask_output]
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set eligible [map_net A [lindex $mask_bits [lsearch -exact $port_bits "$mask_output\[$lane\]"]]]
    set inverse "NULL"
    foreach move [dict get $bank_edits moves $lane] {
      lassign $move iterm true
      touch [$iterm getNet]
      $iterm disconnect
      if { $true } {
        $iterm connect $eligible
      } else {
        if { $inverse eq "NULL" } {
          set inverse [new_net "${prefix}eligible_n_$lane"]
          set inverter [odb::dbInst_create $block [$db findMaster $inverse_master] "${prefix}eligible_inv_$lane"]
          [$inverter findITerm A] connect $eligible
          [$inverter findITerm Y] connect $inverse
          $inverter setLocation {*}$place
          $inverter setPlacementStatus PLACED
          lappend new_cells [$inverter getName]
          puts $summary "$bank $group [$inverter getName] $inverse_master new"
          touch $inverse
        }
        $iterm connect $inverse
      }
      touch $eligible
    }
  }
}

# SCAN
# Each new register joins the chain of the nearest scan flop, right behind it,
# and takes its scan enable net.
set chains [dict create]
set stream [open $::env(ECO_BASE_CHAINS) r]
set header [gets $stream]
if { $header ne "chain clock flops first last" } {
  utl::error FLW 995 "$::env(ECO_BASE_CHAINS) is no scan chain report"
}
while { [gets $stream line] >= 0 } {
  if { [llength $line] == 5 } {
    dict set chains [lindex $line 0] $line
  }
}
close $stream

# The load on a flop's QN net that leads to the next SI pin, through any
# buffers and inverters of hold repair, and that next flop; or the scan_out
# port where the chain ends.
proc scan_search { net depth } {
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return [list "" [$bterm getName]]
    }
  }
  if { $depth > 16 } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set cell [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$cell getMaster] getName]] } {
      return [list $iterm $cell]
    }
    if { [regexp {^(BUF|INV|HB)} [base_type [[$cell getMaster] getName]]] } {
      foreach out [$cell getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          set found [scan_search [$out getNet] [expr {$depth + 1}]]
          if { $found ne "" } {
            return [list $iterm [lindex $found 1]]
          }
        }
      }
    }
  }
  return ""
}

proc scan_link { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net eq "NULL" } {
    return ""
  }
  return [scan_search $net 0]
}

# The input port that a clock pin's net comes from, through buffers,
# inverters and, unless gates is 0, clock gates.
proc clock_root { iterm { gates 1 } } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [eco_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      if { !$gates } {
        return ""
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} [base_type [[$cell getMaster] getName]]] } {
      set net [[lindex [lmap candidate [$cell getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set new_flops [lmap item $registers { lindex $item 1 }]
foreach item $registers {
  lassign $item bank flop spare_name chained
  # The new register must load in every cycle, so no clock gate may stand between it and clk.
  if { [clock_root [$flop findITerm CLK] 0] ne "clk" } {
    utl::error FLW 995 "[$flop getName] ($spare_name) does not reach clk through buffers alone"
  }
  if { $chained } {
    utl::info FLW 995 "[$flop getName] keeps its place in the base's scan chain"
    puts $summary "$bank - [$flop getName] chain of the base"
    continue
  }
  set place [centre $flop]
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops
         || [string match spare_* [$inst getName]] } {
      continue
    }
    set si [[$inst findITerm SI] getNet]
    set next [lindex [scan_link $inst] 1]
    if { $si eq "NULL" || $next eq "" || [string match scan_out* $next] || [clock_root [$inst findITerm CLK]] ne "clk" } {
      continue
    }
    set d [distance $place [centre $inst]]
    if { $nearest eq "" || $d < $best } {
      set nearest $inst
      set best $d
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 995 "no scan flop to stitch [$flop getName] behind"
  }

  # The chain's number is that of the scan_out port it reaches.
  set index ""
  set inst $nearest
  for { set step 0 } { $step < 10000 && $index eq "" } { incr step } {
    set next [lindex [scan_link $inst] 1]
    if { $next eq "" } {
      break
    }
    if { ![regexp {^scan_out\[([0-9]+)\]$} $next -> index] } {
      set inst $next
    }
  }
  if { $index eq "" || ![dict exists $chains $index] } {
    utl::error FLW 995 "the chain through [$nearest getName] reaches no scan_out port of the report"
  }

  # The part of the way to the next SI pin that carries only the chain moves
  # behind the new register, found from that pin backwards: buffers whose
  # output feeds nothing else go with it.
  set successor [[lindex [scan_link $nearest] 1] findITerm SI]
  while { 1 } {
    set net [$successor getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [eco_driver $net]
    if { $loads > 1 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || [$driver getInst] eq $nearest } {
      break
    }
    set cell [$driver getInst]
    set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { ![regexp {^(BUF|INV|HB)} [base_type [[$cell getMaster] getName]]] || [llength $inputs] != 1 } {
      break
    }
    set successor [lindex $inputs 0]
  }
  set link [[$nearest findITerm QN] getNet]
  set state [[$flop findITerm QN] getNet]
  $successor disconnect
  $successor connect $state
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  touch $link
  touch $state
  touch [[$nearest findITerm SE] getNet]
  lassign [dict get $chains $index] number clock count first last
  dict set chains $index [list $number $clock [expr {$count + 1}] $first $last]
  utl::info FLW 995 "[$flop getName] joins chain $index behind [$nearest getName], [format %.1f [expr {$best / double($dbu)}]] um away"
  puts $summary "$bank - [$flop getName] chain $index behind [$nearest getName]"
}
set stream [open $report_dir/scan_chains.rpt w]
puts $stream $header
foreach index [lsort -integer [dict keys $chains]] {
  puts $stream [join [dict get $chains $index] " "]
}
close $stream
utl::info FLW 996 "cells: [llength $new_cells] new, [llength $used_spares] spares used"

# REVISION
# The stepping goes from 1 to 2: bits 4 and 5 of REVISION change tie cell.
# Each bit's loads move from its tie of one level to its tie of the other.
set flipped 0
foreach bit {4 5} {
  set ties [dict create]
  set pattern [format {^u_revision\.g_bit\\?\[%d\\?\]\.u_(high|low)$} $bit]
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName] -> level] } {
      dict set ties $level $inst
    }
  }
  if { [dict size $ties] != 2 } {
    utl::error FLW 991 "REVISION bit $bit: found [dict size $ties] of its two tie cells"
  }
  # The tie that drives nothing may have been left without a net.
  foreach {level pin} {high H low L} {
    set iterm [[dict get $ties $level] findITerm $pin]
    if { [$iterm getNet] eq "NULL" } {
      $iterm connect [new_net "u_revision_bit${bit}_$level"]
    }
  }
  set high [[[dict get $ties high] findITerm H] getNet]
  set low [[[dict get $ties low] findITerm L] getNet]
  set from [expr {[llength [$high getITerms]] > 1 ? $high : $low}]
  set to [expr {$from eq $high ? $low : $high}]
  set loads [lmap iterm [$from getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [llength $loads] == 0 || [llength [$to getITerms]] != 1 } {
    utl::error FLW 991 "REVISION bit $bit: loads on both ties or on neither"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
  }
  touch $from
  touch $to
  puts $summary "- - REVISION bit $bit: [llength $loads] loads from [$from getName] to [$to getName]"
  utl::info FLW 991 "REVISION bit $bit: [llength $loads] loads moved from [$from getName] to [$to getName]"
  incr flipped
}

# PLACEMENT AND ROUTING
place_cells $new_cells
lassign [route_nets $touched_nets $report_dir/5_5_eco_arbiter_drc.rpt] routed left
utl::info FLW 997 "nets routed again: $routed; router violations left: $left"

source $script_dir/eco_repair.tcl
close $summary
write_db $::env(RESULTS_DIR)/5_5_eco_arbiter.odb
utl::info FLW 999 "ECO done: [llength $new_cells] new cells, [llength $used_spares] spares, [llength $resized] cells of the base resized or shifted, [llength $swapped] swapped, [llength $hold_cells] hold cells, $left router violations"
