# METAL REVISION: STICKY STATUS, HELD DRAIN, REVISION 0x21
# Sourced by metal_edit.tcl, whose take_spare, rewire and new_net make every
# edit. The routed netlist is flat, so the nets that the change reads are
# found by their function over named registers and ports and proved over
# every pattern of their inputs, and each edited next state is proved
# against its intended function before any net is routed.
source [file join [file dirname $::env(METAL_CHANGE)] eco_logic.tcl]

set max_inputs 22
set ::eco_width 64
set ::eco_mask [expr {(1 << 64) - 1}]

# NAMED REGISTERS AND PORTS
proc register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 923 "[llength $found] registers match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc state_net { inst } {
  set iterm [$inst findITerm QN]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 923 "[$inst getName] has no QN net"
  }
  return [$iterm getNet]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 923 "no port $name with a net"
  }
  return [$bterm getNet]
}

proc bit_name { name bit } {
  return [format {^%s\\?\[%d\\?\](\$|$)} [string map {. \\.} $name] $bit]
}

# The highest routing level of a net's wire, 0 without one.
proc top_level { net } {
  set top 0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# The distance from a point to the nearest cell on a net.
proc reach { net place } {
  set best -1
  foreach iterm [$net getITerms] {
    set d [distance $place [centre [$iterm getInst]]]
    if { $best < 0 || $d < $best } {
      set best $d
    }
  }
  return [expr {$best < 0 ? 1 << 40 : $best}]
}

# SPARES
# Free cells of an island by type. A spare is free while its output drives
# nothing.
proc free_spares { island type } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^${island}_\[0-9\]+_${type}\$" [$inst getName]] || ![usable $inst] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] eq "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

# The free cell of a type nearest to a point, taken.
proc spare { island type place } {
  set best "NULL"
  set best_distance 0
  foreach inst [free_spares $island $type] {
    set d [distance $place [centre $inst]]
    if { $best eq "NULL" || $d < $best_distance } {
      set best $inst
      set best_distance $d
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 924 "island $island has no free $type left"
  }
  take_spare $best
  return $best
}

# A taken spare's inputs by pin, and its output on a new net.
proc connect { inst name inputs } {
  dict for {pin net} $inputs {
    rewire $inst $pin $net
  }
  set net [new_net $name]
  rewire $inst [[[$inst getFirstOutput] getMTerm] getName] $net
  return $net
}

# One spare gate: its inputs by pin, its output on a new net.
proc gate { island type place name inputs } {
  return [connect [spare $island $type $place] $name $inputs]
}

# A buffer from an island: a BUFx2, or once those are taken an OR2x2 with
# both inputs on the source, which drives as strongly.
proc buffer { island place name source } {
  if { [llength [free_spares $island BUFx2]] > 0 } {
    return [gate $island BUFx2 $place $name [dict create A $source]]
  }
  return [gate $island OR2x2 $place $name [dict create A $source B $source]]
}

# CONES WITH CUTS
# The combinational cells behind a net, stopping at registers, ports, ties
# and the given cut nets (a dict of net ids).
proc cut_cone { net cuts } {
  set cells {}
  set sources {}
  set seen [dict create]
  array set state {}
  set stack [list [list $net 0]]
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] net expanded
    set stack [lrange $stack 0 end-1]
    set driver [eco_driver $net]
    if { [dict exists $cuts [$net getId]] || $driver eq "NULL" || ![eco_is_logic [$driver getInst]] } {
      if { ![dict exists $seen [$net getId]] } {
        dict set seen [$net getId] 1
        lappend sources $net
      }
      continue
    }
    set inst [$driver getInst]
    set id [$inst getId]
    if { $expanded } {
      if { $state($id) ne "done" } {
        set state($id) done
        lappend cells $inst
      }
      continue
    }
    if { [info exists state($id)] } {
      if { $state($id) eq "open" } {
        utl::error FLW 928 "combinational loop through [$inst getName]"
      }
      continue
    }
    set state($id) open
    lappend stack [list $net 1]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend stack [list [$iterm getNet] 0]
      }
    }
  }
  return [list $cells $sources]
}

proc tie_value { net } {
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if { [string match TIEHI* $master] } {
    return 1
  } elseif { [string match TIELO* $master] } {
    return 0
  }
  return ""
}

# Every input pattern of n variables: variable i is the word whose bit p is
# bit i of p.
proc pattern_words { count } {
  set width [expr {1 << $count}]
  set words {}
  for { set index 0 } { $index < $count } { incr index } {
    set run [expr {1 << $index}]
    set word [expr {((1 << $run) - 1) << $run}]
    for { set length [expr {2 * $run}] } { $length < $width } { set length [expr {2 * $length}] } {
      set word [expr {$word | ($word << $length)}]
    }
    lappend words $word
  }
  return $words
}

# Values of a net over every pattern of its roles. roles is a dict from a
# role to a list of {net inverted}; the nets of a role share its variable.
# The cone stops at the role nets, and any other source but a tie stops
# the stage. Returns the value and the role values, as a dict.
proc cone_values { net roles what } {
  global max_inputs
  set cuts [dict create]
  dict for {role members} $roles {
    foreach member $members {
      dict set cuts [[lindex $member 0] getId] 1
    }
  }
  lassign [cut_cone $net $cuts] cells sources
  set count [dict size $roles]
  if { $count > $max_inputs } {
    utl::error FLW 928 "$what: $count inputs are too many to check every pattern"
  }
  set saved [list $::eco_width $::eco_mask]
  set ::eco_width [expr {1 << $count}]
  set ::eco_mask [expr {(1 << $::eco_width) - 1}]
  set mask $::eco_mask
  set values [dict create]
  set result [dict create]
  foreach role [dict keys $roles] word [pattern_words $count] {
    dict set result $role $word
    foreach member [dict get $roles $role] {
      lassign $member member_net inverted
      dict set values [$member_net getId] [expr {$inverted ? ~$word & $mask : $word}]
    }
  }
  foreach source $sources {
    if { [dict exists $values [$source getId]] } {
      continue
    }
    set tie [tie_value $source]
    if { $tie eq "" } {
      utl::error FLW 928 "$what: the cone of [$net getName] reaches [$source getName], which is none of its inputs"
    }
    dict set values [$source getId] [expr {$tie ? $mask : 0}]
  }
  set values [eco_simulate $cells $values]
  dict set result value [dict get $values [$net getId]]
  dict set result mask $mask
  lassign $saved ::eco_width ::eco_mask
  return $result
}

# A net against an expression over $in(role) and $mask, on every pattern.
proc prove { net roles expected what } {
  set result [cone_values $net $roles $what]
  set mask [dict get $result mask]
  array set in [dict remove $result value mask]
  set want [expr "($expected) & \$mask"]
  set have [dict get $result value]
  if { $have != $want } {
    set wrong [expr {$have ^ $want}]
    set pattern 0
    while { !(($wrong >> $pattern) & 1) } {
      incr pattern
    }
    set inputs [lmap role [dict keys $roles] { expr {"$role=[expr {($in($role) >> $pattern) & 1}]"} }]
    utl::error FLW 926 "$what: [$net getName] differs from the intended function at [join $inputs {, }]"
  }
  utl::info FLW 925 "$what: [$net getName] proved over [dict size $roles] inputs"
}

# A net against a list of expressions, any of which serves.
proc prove_any { net roles expressions what } {
  set result [cone_values $net $roles $what]
  set mask [dict get $result mask]
  array set in [dict remove $result value mask]
  foreach expected $expressions {
    if { [dict get $result value] == [expr "($expected) & \$mask"] } {
      utl::info FLW 925 "$what: [$net getName] proved over [dict size $roles] inputs"
      return
    }
  }
  utl::error FLW 926 "$what: [$net getName] is none of [llength $expressions] intended functions"
}

# SIMULATION OF A DOMAIN
# The cones of the given registers' next states, with the forced words on
# their sources and random words on the others. Returns the values and the
# nets of the cones.
proc simulate { registers forced width } {
  set sinks {}
  foreach inst $registers {
    set d [$inst findITerm D]
    if { $d ne "NULL" && [$d getNet] ne "NULL" } {
      lappend sinks [$d getNet]
    }
  }
  lassign [eco_cone $sinks] cells sources
  set ::eco_width $width
  set ::eco_mask [expr {(1 << $width) - 1}]
  set values [dict create]
  foreach source $sources {
    set tie [tie_value $source]
    dict set values [$source getId] [expr {$tie eq "" ? [eco_random_word] : $tie * $::eco_mask}]
  }
  dict for {id word} $forced {
    dict set values $id $word
  }
  set values [eco_simulate $cells $values]
  set nets $sources
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
  return [list $values [lsort -unique $nets]]
}

# Nets of a domain that carry a function, true (0) or inverted (1), with
# their cones within the allowed inputs. A port's own net is left out, so
# that a port meets no new logic but through its buffer.
proc carriers { domain target allowed } {
  lassign $domain values nets
  set mask $::eco_mask
  set inputs [dict create]
  foreach net $allowed {
    dict set inputs [$net getId] 1
  }
  set found {}
  foreach net $nets {
    set value [dict get $values [$net getId]]
    if { $value == $target } {
      set inverted 0
    } elseif { $value == (~$target & $mask) } {
      set inverted 1
    } else {
      continue
    }
    if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set within 1
    foreach source [lindex [eco_cone [list $net]] 1] {
      if { ![dict exists $inputs [$source getId]] && [tie_value $source] eq "" } {
        set within 0
      }
    }
    if { $within } {
      lappend found [list $net $inverted]
    }
  }
  return $found
}

# TAPS
# A net takes new loads while its driver's resistance times its load stays
# within tap_budget (ps). The load is its pins' capacitance, its wire's from
# the routed length, and each new pin with its branch from the nearest old
# cell. The SS Liberty gives a driver's resistance as its slew per fF (11.6
# for an LVT INVx1), and an LVT INVx1 at its least load with a 320 ps input
# slews in 64 ps, so the budget leaves about 55 ps of the 320 ps limit to
# the wires' resistance.
set wire_capacitance 0.17
set tap_budget 200.0
set tap_added [dict create]

proc lib_pins { master pin } {
  return [get_lib_pins -quiet [string map {\[ \\[ \] \\]} "*/$master/$pin"]]
}

# The largest value of a Liberty pin property over the loaded corners.
proc pin_property { master pin property } {
  set most ""
  foreach lib_pin [lib_pins $master $pin] {
    set value [get_property $lib_pin $property]
    if { $most eq "" || $value > $most } {
      set most $value
    }
  }
  return $most
}

proc pin_capacitance { iterm } {
  set value [pin_property [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] capacitance]
  if { $value eq "" } {
    utl::error FLW 930 "no Liberty capacitance for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# The input capacitance of a pin of an island's cell type.
proc type_capacitance { island type pin } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${island}_\[0-9\]+_${type}\$" [$inst getName]] } {
      return [pin_capacitance [$inst findITerm $pin]]
    }
  }
  utl::error FLW 930 "island $island has no $type"
}

proc drive_resistance { net } {
  set driver [eco_driver $net]
  if { $driver eq "NULL" } {
    return ""
  }
  return [pin_property [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName] drive_resistance]
}

# Routed wire length in um.
proc wire_length { net } {
  global dbu
  set length 0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { ![$shape isVia] } {
      set length [expr {$length + max([$shape getDX], [$shape getDY])}]
    }
  }
  return [expr {$length / double($dbu)}]
}

proc net_load { net } {
  global wire_capacitance tap_added
  set load [expr {[wire_length $net] * $wire_capacitance}]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
  }
  if { [dict exists $tap_added [$net getId]] } {
    set load [expr {$load + [dict get $tap_added [$net getId]]}]
  }
  return $load
}

# A net with a pin that the held wires shut in, found by an earlier round,
# cannot be routed again (2); one with a pin that they crowd is taken only
# where no other serves (1).
proc shut_in_net { net } {
  global shut_in
  set worst 0
  foreach entry $shut_in {
    set pin [lindex $entry end]
    foreach iterm [$net getITerms] {
      if { "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin } {
        set worst [expr {max($worst, [llength $entry] == 1 ? 2 : 1)}]
      }
    }
  }
  return $worst
}

# The carrier of a function in the wanted polarity that runs nearest to a
# point and takes the new load (fF, at that point) within the budget, below
# the held layers where one does, since a net with wires on them is tapped;
# "" where none does. The load is booked on the net. tap_least holds the
# least estimate (ps) and its net, for the message where none does.
proc tap { found inverted place added } {
  global held_level tap_budget wire_capacitance tap_added dbu tap_least
  set best ""
  set best_distance 0
  set tap_least "none"
  foreach item $found {
    lassign $item net polarity
    set resistance [drive_resistance $net]
    set shut [expr {[top_level $net] < $held_level ? [shut_in_net $net] : 0}]
    if { $polarity != $inverted || $resistance eq "" || $shut == 2 } {
      continue
    }
    set d [reach $net $place]
    set load [expr {$added + $d / double($dbu) * $wire_capacitance}]
    set estimate [expr {$resistance * ([net_load $net] + $load)}]
    if { $tap_least eq "none" || $estimate < [lindex $tap_least 0] } {
      set tap_least [list [format %.0f $estimate] [$net getName] [format "R %.1f, C %.1f fF, branch %.1f um" $resistance [expr {[net_load $net] + $load}] [expr {$d / double($dbu)}]]]
    }
    if { $estimate > $tap_budget } {
      continue
    }
    if { [top_level $net] >= $held_level } {
      set d [expr {$d + (1 << 40)}]
    }
    set d [expr {$d + $shut * (1 << 41)}]
    if { $best eq "" || $d < $best_distance } {
      set best $net
      set best_distance $d
      set best_load $load
    }
  }
  if { $best ne "" } {
    set booked [expr {[dict exists $tap_added [$best getId]] ? [dict get $tap_added [$best getId]] : 0.0}]
    dict set tap_added [$best getId] [expr {$booked + $best_load}]
  }
  return $best
}

# The true function for a group of new loads at a point: a carrier that
# takes them, else a buffer fed from a true carrier, else an inverter fed
# from an inverted one, buffered where it is too weak for the group.
proc drive { island found place added name } {
  global tap_budget
  set net [tap $found 0 $place $added]
  if { $net ne "" } {
    return $net
  }
  set source [tap $found 0 $place [type_capacitance $island BUFx2 A]]
  if { $source ne "" } {
    return [buffer $island $place $name $source]
  }
  set source [tap $found 1 $place [type_capacitance $island INVx1 A]]
  if { $source eq "" } {
    return ""
  }
  set inverter [spare $island INVx1 $place]
  set net [connect $inverter $name [dict create A $source]]
  set resistance [pin_property [[$inverter getMaster] getName] Y drive_resistance]
  if { $resistance * $added > $tap_budget } {
    set net [buffer $island $place "${name}_strong" $net]
  }
  return $net
}

# Sets of a given size among parts whose OR is the target, fewest inverted.
proc cover_search { parts start chosen sum target size } {
  upvar best best best_cost best_cost
  if { [llength $chosen] == $size } {
    if { $sum == $target } {
      set cost [tcl::mathop::+ 0 {*}[lmap item $chosen { lindex $item 2 }]]
      if { $best eq "" || $cost < $best_cost } {
        set best $chosen
        set best_cost $cost
      }
    }
    return
  }
  for { set index $start } { $index < [llength $parts] } { incr index } {
    set item [lindex $parts $index]
    cover_search $parts [expr {$index + 1}] [concat $chosen [list $item]] [expr {$sum | [lindex $item 0]}] $target $size
  }
}

# The OR of a target from the fewest nets of a domain whose function lies
# within it, each taken true or through an inverter, the fewest inverted
# first. Returns a list of {net inverted}, or "" if four are not enough.
proc cover { domain target allowed place extra } {
  global held_level
  lassign $domain values nets
  set mask $::eco_mask
  set inputs [dict create]
  foreach net $allowed {
    dict set inputs [$net getId] 1
  }
  set candidates [dict create]
  foreach item [concat [lmap net $nets { list $net [dict get $values [$net getId]] }] $extra] {
    lassign $item net value
    foreach inverted {0 1} {
      set part [expr {$inverted ? ~$value & $mask : $value}]
      if { $part == 0 || ($part & ~$target & $mask) != 0 } {
        continue
      }
      if { [$net getWire] ne "NULL" && ([top_level $net] >= $held_level || [$net isSpecial] || [shut_in_net $net] == 2) } {
        continue
      }
      set d [reach $net $place]
      if { [dict exists $candidates $part] } {
        lassign [dict get $candidates $part] other other_inverted other_distance
        if { $other_inverted < $inverted || ($other_inverted == $inverted && $other_distance <= $d) } {
          continue
        }
      }
      set within 1
      if { [eco_driver $net] ne "NULL" } {
        foreach source [lindex [eco_cone [list $net]] 1] {
          if { ![dict exists $inputs [$source getId]] && [tie_value $source] eq "" } {
            set within 0
          }
        }
      }
      if { $within } {
        dict set candidates $part [list $net $inverted $d]
      }
    }
  }
  # Parts within a larger part of no more inverters add nothing.
  set parts {}
  dict for {part item} $candidates {
    set kept 1
    dict for {other other_item} $candidates {
      if { $other != $part && ($part & ~$other) == 0 && [lindex $other_item 1] <= [lindex $item 1] } {
        set kept 0
        break
      }
    }
    if { $kept } {
      lappend parts [list $part {*}$item]
    }
  }
  set parts [lrange [lsort -decreasing -integer -index 0 [lmap item $parts {
    list [string length [string map {0 {}} [format %llb [lindex $item 0]]]] $item
  }]] 0 39]
  set parts [lmap item $parts { lindex $item 1 }]
  set best ""
  set best_cost 0
  for { set size 1 } { $size <= 4 && $best eq "" } { incr size } {
    cover_search $parts 0 {} 0 $target $size
  }
  return [lmap item $best { lrange $item 1 2 }]
}

# The OR of a cover from spares: an inverter for each part taken inverted,
# then OR2 gates. A cover of one true part is that net itself.
proc build_or { island place name parts } {
  set terms {}
  set index 0
  foreach part $parts {
    lassign $part net inverted
    if { $inverted } {
      set term [expr {[llength $parts] == 1 ? $name : "${name}_term$index"}]
      set net [gate $island INVx1 $place $term [dict create A $net]]
    }
    lappend terms $net
    incr index
  }
  while { [llength $terms] > 1 } {
    set suffix [expr {[llength $terms] == 2 ? "" : "_or$index"}]
    set net [gate $island OR2x2 $place "$name$suffix" [dict create A [lindex $terms 0] B [lindex $terms 1]]]
    set terms [concat [list $net] [lrange $terms 2 end]]
    incr index
  }
  return [lindex $terms 0]
}

# STATUS, ERROR AND THE WRITE DECODE (APB DOMAIN)
set island_regs spare_regs
set island_core spare_core

set status {}
for { set bit 0 } { $bit < 17 } { incr bit } {
  lappend status [register [bit_name u_apb_regs.status $bit]]
}
set error_register [register {^u_apb_regs\.error_q(\$|$)}]
set request_register [register {^u_cdc\.u_status_req_sync\.stage2(\$|$)}]
set acknowledge_register [register {^u_cdc\.apb_status_ack(\$|$)}]
set armed_register [register {^u_cdc\.status_armed(\$|$)}]
set reset_register [register {^u_apb_reset\.rst_q(\$|$)}]

set psel [port_net apb_psel]
set penable [port_net apb_penable]
set pwrite [port_net apb_pwrite]
set test [port_net test_mode]
set presetn [port_net apb_presetn]
set reset_state [state_net $reset_register]
set address {}
for { set bit 2 } { $bit < 12 } { incr bit } {
  lappend address [port_net "apb_paddr\[$bit\]"]
}

# Roles and the RTL's terms over them. reset_state is QN of the APB reset
# register, so the port reset is its inverse.
set reset_roles [dict create test [list [list $test 0]] presetn [list [list $presetn 0]] \
  reset_state [list [list $reset_state 0]]]
set load_roles [dict create request_n [list [list [state_net $request_register] 0]] \
  acknowledge_n [list [list [state_net $acknowledge_register] 0]] armed_n [list [list [state_net $armed_register] 0]]]
set bus_roles [dict create psel [list [list $psel 0]] penable [list [list $penable 0]] pwrite [list [list $pwrite 0]]]
set address_roles [dict create]
foreach net $address bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address_roles "a$bit" [list [list $net 0]]
}
set apb_reset {(($in(test) & ~$in(presetn)) | (~$in(test) & ~$in(reset_state)))}
set status_load {(~$in(request_n) & $in(acknowledge_n) & ~$in(armed_n))}
set word_status {(~$in(a11) & ~$in(a10) & ~$in(a9) & ~$in(a8) & ~$in(a7) & ~$in(a6) & ~$in(a5) & ~$in(a4) & ~$in(a3) & $in(a2))}
set upper_zero {(~$in(a11) & ~$in(a10) & ~$in(a9) & ~$in(a8) & ~$in(a7) & ~$in(a6))}
set mapped "($upper_zero & ~(\$in(a5) & \$in(a4) & \$in(a3) & \$in(a2)))"
set low_words {(~$in(a11) & ~$in(a10) & ~$in(a9) & ~$in(a8) & ~$in(a7) & ~$in(a6) & ~$in(a5) & ~$in(a4))}
set setup {($in(psel) & ~$in(penable))}
set write {($in(psel) & $in(penable) & $in(reset_state) & $in(pwrite))}

# The next states as the base has them, which also confirms the roles.
set bit 0
foreach inst $status {
  set roles [dict merge $reset_roles $load_roles [dict create state_n [list [list [state_net $inst] 0]] \
    flag_n [list [list [state_net [register [bit_name u_cdc.status_hold [expr {16 + $bit}]]]] 0]]]]
  prove [[$inst findITerm D] getNet] $roles \
    "~$apb_reset & (($status_load & ~\$in(flag_n)) | (~$status_load & ~\$in(state_n)))" "base: status\[$bit\] next state"
  incr bit
}
set error_roles [dict merge $reset_roles $bus_roles $address_roles [dict create state_n [list [list [state_net $error_register] 0]]]]
set error_base [[$error_register findITerm D] getNet]
prove $error_base $error_roles \
  "($setup & (~$mapped | (\$in(pwrite) & $low_words & (\$in(a3) | \$in(a2))))) | (~$setup & ~$apb_reset & ~\$in(state_n))" \
  "base: error_q next state"

# The APB domain's cones, with every pattern of the bus and address inputs
# twice.
set decode_inputs [concat $psel $penable $pwrite $reset_state $address]
set width [expr {2 << [llength $decode_inputs]}]
set forced [dict create]
foreach net $decode_inputs word [pattern_words [llength $decode_inputs]] {
  dict set forced [$net getId] [expr {$word | ($word << ($width / 2))}]
}
set apb_registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [regexp {^u_(apb_regs|cdc)\.} [$inst getName]] } {
    lappend apb_registers $inst
  }
}
expr {srand(11)}
set apb [simulate $apb_registers $forced $width]
set apb_width $width
set mask $::eco_mask
proc value { net } {
  global apb
  return [dict get [lindex $apb 0] [$net getId]]
}
array set in {}
foreach {role net} [list psel $psel penable $penable pwrite $pwrite test $test presetn $presetn reset_state $reset_state \
  request_n [state_net $request_register] acknowledge_n [state_net $acknowledge_register] \
  armed_n [state_net $armed_register]] {
  set in($role) [value $net]
}
foreach net $address bit {2 3 4 5 6 7 8 9 10 11} {
  set in(a$bit) [value $net]
}

# The middle of the status registers, where the island's cells are taken.
set x 0
set y 0
foreach inst $status {
  lassign [centre $inst] cx cy
  set x [expr {$x + $cx}]
  set y [expr {$y + $cy}]
}
set status_place [list [expr {$x / 17}] [expr {$y / 17}]]

# WRITE TO STATUS
# write & word == STATUS, as the inverse of an OR of existing decode nets,
# through the inverse of the word decode.
set target [expr "~$word_status & \$mask"]
set parts [cover $apb $target $address $status_place {}]
if { $parts eq "" } {
  utl::error FLW 925 "no four address decode nets make the STATUS word"
}
set word_status_n [build_or $island_regs $status_place u_apb_regs.word_status_n $parts]
set word_status_value $target
utl::info FLW 925 "STATUS word decode from [join [lmap part $parts { expr {[lindex $part 1] ? "~[[lindex $part 0] getName]" : [[lindex $part 0] getName]} }] { | }]"

set target [expr "~($write & $word_status) & \$mask"]
set parts [cover $apb $target $decode_inputs $status_place [list [list $word_status_n $word_status_value]]]
if { $parts eq "" } {
  utl::error FLW 925 "no four write decode nets make a write to STATUS"
}
set write_status_n [build_or $island_regs $status_place u_apb_regs.write_status_n $parts]

# The island's middle and the wire that a group of its cells spans: half
# the perimeter of the island.
set island_cells [lmap inst [$block getInsts] { expr {[string match "${island_regs}_*" [$inst getName]] ? $inst : [continue]} }]
set box [[lindex $island_cells 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
foreach inst $island_cells {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
set island_place [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
set island_wire [expr {($right - $left + $top - $bottom) / double($dbu) * $wire_capacitance}]

# The write goes to an AOI21 of every bit: the inverter alone is too weak
# for 17 of them, so a buffer follows it where the budget asks.
set group [expr {17 * [type_capacitance $island_regs AOI21x1 A1] + $island_wire}]
set inverter [spare $island_regs INVx1 $island_place]
set write_status [connect $inverter u_apb_regs.write_status [dict create A $write_status_n]]
if { [pin_property [[$inverter getMaster] getName] Y drive_resistance] * $group > $tap_budget } {
  set write_status [buffer $island_regs $island_place u_apb_regs.write_status_strong $write_status]
}
prove $write_status [dict merge $bus_roles [dict create reset_state [list [list $reset_state 0]]] $address_roles] \
  "$write & $word_status" "write to STATUS"

# The load, alone or with no reset, and the inverse of the reset, each to a
# NAND2 of every bit.
set group [expr {17 * [type_capacitance $island_regs NAND2x1 A] + $island_wire}]
set load_target [expr "$status_load & \$mask"]
set load_reset_target [expr "$status_load & ~$apb_reset & \$mask"]
set load_inputs [lmap role {request_n acknowledge_n armed_n} { lindex [dict get $load_roles $role] 0 0 }]
set found [concat [carriers $apb $load_target $load_inputs] \
  [carriers $apb $load_reset_target [concat $test $presetn $reset_state $load_inputs]]]
set load [drive $island_regs $found $island_place $group u_apb_regs.status_load]
if { $load eq "" } {
  utl::error FLW 925 "no net carries the status load within the tap budget"
}
# Either function serves, since the old next state is low in reset.
prove_any $load [dict merge $reset_roles $load_roles] [list $status_load "$status_load & ~$apb_reset"] "status load"

set reset_n_target [expr "~$apb_reset & \$mask"]
set found [carriers $apb $reset_n_target [list $test $presetn $reset_state]]
set reset_n [drive $island_regs $found $island_place $group u_apb_regs.status_reset_n]
if { $reset_n eq "" } {
  utl::error FLW 925 "no net carries the inverse of the APB reset within the tap budget"
}
prove $reset_n $reset_roles "~$apb_reset" "APB reset, inverted"

# STICKY BITS
# The base's next state is old = ~reset & (load ? flag : status), so
# load & old = load & ~reset & flag, and the new one is
# ~reset & kept | load & old, kept = status & ~clear:
# kept = AOI21(write_status, pwdata, QN)
# held_n = NAND2(kept, ~reset)
# loaded_n = NAND2(load, old)
# next = OAI21(held_n, held_n, loaded_n)
# No flag net gains a load, and old's driver sits beside its register.
set bit 0
foreach inst $status {
  set hold [register [bit_name u_cdc.status_hold [expr {16 + $bit}]]]
  set data [port_net "apb_pwdata\[$bit\]"]
  set old [[$inst findITerm D] getNet]
  set kept_gate [spare $island_regs AOI21x1 [centre $inst]]
  set place [centre $kept_gate]
  set state_n [tap [carriers $apb [value [state_net $inst]] [list [state_net $inst]]] 0 $place \
    [pin_capacitance [$kept_gate findITerm B]]]
  if { $state_n eq "" } {
    utl::error FLW 925 "no net carries status\[$bit\], inverted, within the tap budget (least: $tap_least)"
  }
  set data_copy [tap [carriers $apb [value $data] [list $data]] 0 $place [pin_capacitance [$kept_gate findITerm A2]]]
  if { $data_copy eq "" } {
    utl::error FLW 925 "no net carries pwdata\[$bit\] within the tap budget (least: $tap_least)"
  }
  set kept [connect $kept_gate "u_apb_regs.status_kept_$bit" [dict create A1 $write_status A2 $data_copy B $state_n]]
  set held_n [gate $island_regs NAND2x1 $place "u_apb_regs.status_held_n_$bit" [dict create A $kept B $reset_n]]
  set loaded_n [gate $island_regs NAND2x1 $place "u_apb_regs.status_loaded_n_$bit" [dict create A $load B $old]]
  set next [gate $island_regs OAI21x1 $place "u_apb_regs.status_next_$bit" \
    [dict create A1 $held_n A2 $held_n B $loaded_n]]
  rewire $inst D $next

  set roles [dict merge $reset_roles $load_roles [dict create state_n [list [list [state_net $inst] 0]] \
    flag_n [list [list [state_net $hold] 0]] data [list [list $data 0]] write_status [list [list $write_status 0]]]]
  prove $next $roles \
    "~$apb_reset & ((~\$in(state_n) & ~(\$in(write_status) & \$in(data))) | ($status_load & ~\$in(flag_n)))" \
    "status\[$bit\] next state"
  incr bit
}
utl::info FLW 925 "status: write from [$write_status getName], load from [$load getName], reset from [$reset_n getName]"

# ERROR
# A write to STATUS in the setup phase no longer errs:
# next = base_next & ~(setup & pwrite & word == STATUS).
set target [expr "~($setup & \$in(pwrite) & $word_status) & \$mask"]
set error_place [centre $error_register]
set parts [cover $apb $target [list $psel $penable $pwrite {*}$address] $error_place \
  [list [list $word_status_n $word_status_value]]]
if { $parts eq "" } {
  utl::error FLW 925 "no four decode nets make a setup-phase write to STATUS"
}
set write_setup_n [build_or $island_regs $error_place u_apb_regs.status_setup_write_n $parts]
set error_next_n [gate $island_regs NAND2x1 $error_place u_apb_regs.error_next_n [dict create A $error_base B $write_setup_n]]
set error_next [gate $island_regs INVx1 $error_place u_apb_regs.error_next [dict create A $error_next_n]]
rewire $error_register D $error_next
prove $error_next $error_roles \
  "($setup & (~$mapped | (\$in(pwrite) & $low_words & \$in(a3)))) | (~$setup & ~$apb_reset & ~\$in(state_n))" \
  "error_q next state"

# HELD DRAIN (CORE DOMAIN)
# lower = ctl_start & &ctl_done & &bank_empty, bank_empty[b] = ~(win_valid |
# valid_1 | valid_2), becomes lower & ~status_waiting. Every copy of lower,
# true or inverted, lies behind a root net through buffers and inverters, so
# gating an input of each root's driver changes every copy and no copy's
# net, some of which run on the held layers.
set start_register [register {^u_pass_ctrl\.ctl_start(\$|$)}]
set waiting_register [register {^u_cdc\.status_waiting(\$|$)}]
set lower_roles [dict create start_n [list [list [state_net $start_register] 0]]]
set lower_function {~$in(start_n)}
for { set tile 0 } { $tile < 4 } { incr tile } {
  set inst [$block findInst "u_tile_$tile"]
  if { $inst eq "NULL" || [$inst findITerm ctl_done] eq "NULL" || [[$inst findITerm ctl_done] getNet] eq "NULL" } {
    utl::error FLW 923 "u_tile_$tile has no connected pin ctl_done"
  }
  dict set lower_roles "done$tile" [list [list [[$inst findITerm ctl_done] getNet] 0]]
  append lower_function " & \$in(done$tile)"
}
set bank_states [dict create]
for { set bank 0 } { $bank < 8 } { incr bank } {
  dict set bank_states $bank [list [state_net [register "^u_arb_$bank\\.win_valid(\\\$|\$)"]] \
    [state_net [register "^u_bank_$bank\\.valid_1(\\\$|\$)"]] [state_net [register "^u_bank_$bank\\.valid_2(\\\$|\$)"]]]
}

set core_registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] && [string match u_pass_ctrl.* [$inst getName]] } {
    lappend core_registers $inst
  }
}
# Inputs are set so that lower is high in about 40% of the patterns: each
# term of it is an OR or an AND of five random words.
proc biased_word { ones } {
  set word [eco_random_word]
  for { set draw 1 } { $draw < 5 } { incr draw } {
    set word [expr {$ones ? $word | [eco_random_word] : $word & [eco_random_word]}]
  }
  return $word
}
set ::eco_width 4096
set ::eco_mask [expr {(1 << $::eco_width) - 1}]
expr {srand(13)}
set forced [dict create [[lindex [dict get $lower_roles start_n] 0 0] getId] [biased_word 0]]
for { set tile 0 } { $tile < 4 } { incr tile } {
  dict set forced [[lindex [dict get $lower_roles done$tile] 0 0] getId] [biased_word 1]
}
dict for {bank nets} $bank_states {
  foreach net $nets {
    dict set forced [$net getId] [biased_word 1]
  }
}
set core [simulate $core_registers $forced 4096]
set mask $::eco_mask
lassign $core core_values core_nets
proc core_value { net } {
  global core
  return [dict get [lindex $core 0] [$net getId]]
}

set lower [core_value [lindex [dict get $lower_roles start_n] 0 0]]
set lower [expr {~$lower & $mask}]
for { set tile 0 } { $tile < 4 } { incr tile } {
  set lower [expr {$lower & [core_value [lindex [dict get $lower_roles done$tile] 0 0]]}]
}
set bank_empty [dict create]
dict for {bank nets} $bank_states {
  set empty $mask
  foreach net $nets {
    set empty [expr {$empty & [core_value $net]}]
  }
  dict set bank_empty $bank $empty
  set lower [expr {$lower & $empty}]
}
if { $lower == 0 } {
  utl::error FLW 927 "the patterns never raise lower"
}

# Copies of lower and their roots.
set polarity [dict create]
foreach net $core_nets {
  set word [core_value $net]
  if { $word == $lower } {
    dict set polarity [$net getId] 1
  } elseif { $word == (~$lower & $mask) } {
    dict set polarity [$net getId] 0
  }
}
set copies [lmap net $core_nets { expr {[dict exists $polarity [$net getId]] ? $net : [continue]} }]
set copies [lsort -unique $copies]
set roots {}
foreach net $copies {
  set driver [eco_driver $net]
  set behind 0
  if { $driver ne "NULL" } {
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $polarity [[$iterm getNet] getId]] } {
        set behind 1
      }
    }
  }
  if { !$behind } {
    lappend roots $net
  }
}
if { [llength $roots] == 0 } {
  utl::error FLW 927 "lower: no root among [llength $copies] copies"
}

# Copies reached from each root through buffers and inverters, breadth first.
proc is_repeater { inst } {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "" type
  return [regexp {^(BUF|INV|HB)} $type]
}
set reached [dict create]
foreach root $roots {
  dict set reached [$root getId] $root
  set front [list $root]
  while { [llength $front] > 0 } {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![is_repeater [$iterm getInst]] } {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        set next [$out getNet]
        if { [$out isOutputSignal] && $next ne "NULL" && [dict exists $polarity [$next getId]]
             && ![dict exists $reached [$next getId]] } {
          dict set reached [$next getId] $next
          lappend front $next
        }
      }
    }
  }
}
foreach net $copies {
  if { ![dict exists $reached [$net getId]] } {
    utl::error FLW 927 "lower: [$net getName] carries it apart from the roots [join [lmap root $roots { $root getName }]]"
  }
}

# The bank terms as cuts where a net carries one: lower is then proved over
# 13 inputs, and two more for each bank without such a net.
set proof_roles $lower_roles
dict for {bank nets} $bank_states {
  set roles [dict create w [list [list [lindex $nets 0] 0]] v1 [list [list [lindex $nets 1] 0]] \
    v2 [list [list [lindex $nets 2] 0]]]
  set members {}
  foreach item [carriers $core [dict get $bank_empty $bank] $nets] {
    lassign $item net inverted
    if { [eco_driver $net] ne "NULL" && $net ni $nets } {
      prove $net $roles [expr {$inverted ? {~($in(w) & $in(v1) & $in(v2))} : {$in(w) & $in(v1) & $in(v2)}}] \
        "bank_empty\[$bank\]"
      lappend members $item
    }
  }
  if { [llength $members] > 0 } {
    dict set proof_roles "empty$bank" $members
  } else {
    dict set proof_roles "w$bank" [list [list [lindex $nets 0] 0]]
    dict set proof_roles "v1_$bank" [list [list [lindex $nets 1] 0]]
    dict set proof_roles "v2_$bank" [list [list [lindex $nets 2] 0]]
  }
}
set lower_expression $lower_function
dict for {bank nets} $bank_states {
  if { [dict exists $proof_roles "empty$bank"] } {
    append lower_expression " & \$in(empty$bank)"
  } else {
    append lower_expression " & \$in(w$bank) & \$in(v1_$bank) & \$in(v2_$bank)"
  }
}

# Each root as the base has it.
foreach root $roots {
  prove $root $proof_roles [expr {[dict get $polarity [$root getId]] ? $lower_expression : "~($lower_expression)"}] \
    "lower at its root"
}

# The edit: at each root's driver, one input is ANDed with ~status_waiting
# by a NAND2 and an inverter from the core island, so that the root and
# every copy behind it carry the held lower and no copy's net changes. The
# input is one that the patterns show lowers the root's lower with it, below
# the held layers since its net changes, and nearest the island.
set island_cells [lmap inst [$block getInsts] { expr {[string match "${island_core}_*" [$inst getName]] ? $inst : [continue]} }]
if { [llength $island_cells] == 0 } {
  utl::error FLW 924 "no island $island_core"
}
set core_place [centre [lindex $island_cells 0]]
set waiting_n [state_net $waiting_register]

# A cell's output with one input ANDed with a word.
proc gated_value { inst gated word } {
  set mask $::eco_mask
  lassign [eco_master_function [$inst getMaster]] output expression
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set in($pin) [expr {[$iterm getNet] eq "NULL" ? 0 : [core_value [$iterm getNet]]}]
    if { $pin eq $gated } {
      set in($pin) [expr {$in($pin) & $word}]
    }
  }
  return [expr "($expression) & \$mask"]
}

set word [eco_random_word]
set index 0
foreach root $roots {
  set driver [[eco_driver $root] getInst]
  set true [dict get $polarity [$root getId]]
  set want [expr {$true ? [core_value $root] & $word : ~(~[core_value $root] & $word) & $mask}]
  set input ""
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [top_level $net] >= $held_level
         || [shut_in_net $net] == 2 || [gated_value $driver [[$iterm getMTerm] getName] $word] != $want } {
      continue
    }
    if { $input eq "" || [reach $net $core_place] < [reach [$input getNet] $core_place] } {
      set input $iterm
    }
  }
  if { $input eq "" } {
    utl::error FLW 927 "lower: no input of [$driver getName], below $::env(METAL_HELD_LAYER), gates its root [$root getName]"
  }
  set term [$input getNet]
  set term_held_n [gate $island_core NAND2x1 $core_place u_pass_ctrl.lower_held_n_$index [dict create A $term B $waiting_n]]
  set term_held [gate $island_core INVx1 $core_place u_pass_ctrl.lower_held_$index [dict create A $term_held_n]]
  rewire $driver [[$input getMTerm] getName] $term_held
  set roles [dict merge $proof_roles [dict create waiting_n [list [list $waiting_n 0]]]]
  set held "($lower_expression) & \$in(waiting_n)"
  prove $root $roles [expr {$true ? $held : "~($held)"}] "lower & ~status_waiting at its root"
  utl::info FLW 925 "lower: [$term getName] at [$driver getName]/[[$input getMTerm] getName] gated"
  incr index
}
utl::info FLW 925 "lower: [llength $copies] copies behind [llength $roots] roots, each root gated at its driver"

# REVISION
# Stepping 2, metal revision 1: bit 0 goes from its low tie to its high tie.
if { [info exists ::env(METAL_SKIP_REVISION)] && $::env(METAL_SKIP_REVISION) } {
  # Test aid for a base that has no REVISION ties; never set for a release.
  utl::warn FLW 929 "METAL_SKIP_REVISION is set: REVISION bit 0 is left as it is"
} else {
  set ties [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^u_revision\.g_bit\\?\[0\\?\]\.u_(high|low)$} [$inst getName] -> level] } {
      dict set ties $level $inst
    }
  }
  foreach {level pin master} {high H TIEHI low L TIELO} {
    if { ![dict exists $ties $level] } {
      utl::error FLW 929 "REVISION bit 0 has no $level tie cell u_revision.g_bit\[0\].u_$level"
    }
    set inst [dict get $ties $level]
    if { ![string match ${master}* [[$inst getMaster] getName]] || [$inst findITerm $pin] eq "NULL" } {
      utl::error FLW 929 "REVISION bit 0: [$inst getName] is a [[$inst getMaster] getName], where a $master was expected"
    }
  }
  set high_pin [[dict get $ties high] findITerm H]
  if { [$high_pin getNet] eq "NULL" } {
    $high_pin connect [new_net u_revision_bit0_high]
  }
  set high [$high_pin getNet]
  set low [[[dict get $ties low] findITerm L] getNet]
  if { $low eq "NULL" } {
    utl::error FLW 929 "REVISION bit 0: the low tie drives no net"
  }
  set loads [lmap iterm [$low getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [llength $loads] == 0 || [llength [$high getITerms]] != 1 } {
    utl::error FLW 929 "REVISION bit 0: [llength $loads] loads on the low tie and [expr {[llength [$high getITerms]] - 1}] on the high tie, where the low tie alone was expected to drive"
  }
  set read_register [register [bit_name u_apb_regs.prdata 0]]
  set read_next [[$read_register findITerm D] getNet]
  set read_base [value $read_next]
  foreach iterm $loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $high
  }
  utl::info FLW 929 "REVISION bit 0: [llength $loads] loads moved from [$low getName] to [$high getName]"

  # The next prdata[0] on the APB patterns: high in the setup phase of a
  # read of REVISION, in the APB reset or out of it, where the base has it
  # low, and as in the base elsewhere.
  set ::eco_width $apb_width
  set ::eco_mask [expr {(1 << $apb_width) - 1}]
  set mask $::eco_mask
  lassign [eco_cone [list $read_next]] cells sources
  set values [dict create]
  foreach source $sources {
    set tie [tie_value $source]
    if { $tie ne "" } {
      dict set values [$source getId] [expr {$tie * $mask}]
    } elseif { [dict exists [lindex $apb 0] [$source getId]] } {
      dict set values [$source getId] [value $source]
    } else {
      utl::error FLW 929 "REVISION: [$source getName] reaches prdata\[0\] only after the edit"
    }
  }
  set read_new [dict get [eco_simulate $cells $values] [$read_next getId]]
  set select [expr "$setup & $low_words & \$in(a3) & \$in(a2) & \$mask"]
  if { $select == 0 || ($read_base & $select) != 0 || $read_new != (($read_base & ~$select) | $select) } {
    utl::error FLW 926 "REVISION: prdata\[0\] does not read bit 0 high, or its other reads changed"
  }
  utl::info FLW 925 "REVISION: prdata\[0\] reads bit 0 high, other reads as in the base"
}
