# LOGIC OF THE ROUTED NETLIST
# Bit-parallel simulation of combinational cones over odb, for finding nets
# by their function. A value is a Tcl integer of ::eco_width bits, one bit a
# pattern. Cell functions come from the Liberty views that are loaded.

# Liberty function to a Tcl expression over $in(PIN), fully bracketed.
proc eco_function_expr { text } {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*+^|&()]} $text]
  set ::eco_tokens $tokens
  set ::eco_at 0
  set result [eco_parse_or]
  if { $::eco_at != [llength $::eco_tokens] } {
    error "cannot read function '$text'"
  }
  return $result
}

proc eco_peek { } {
  return [lindex $::eco_tokens $::eco_at]
}

proc eco_parse_or { } {
  set left [eco_parse_and]
  while { [eco_peek] in {+ |} } {
    incr ::eco_at
    set left "($left | [eco_parse_and])"
  }
  return $left
}

# Juxtaposition is an AND in Liberty.
proc eco_parse_and { } {
  set left [eco_parse_xor]
  while { [eco_peek] ni {+ | ) {}} } {
    if { [eco_peek] in {* &} } {
      incr ::eco_at
    }
    set left "($left & [eco_parse_xor])"
  }
  return $left
}

proc eco_parse_xor { } {
  set left [eco_parse_not]
  while { [eco_peek] eq "^" } {
    incr ::eco_at
    set left "($left ^ [eco_parse_not])"
  }
  return $left
}

proc eco_parse_not { } {
  set token [eco_peek]
  incr ::eco_at
  if { $token eq "!" } {
    set term "(~[eco_parse_not])"
  } elseif { $token eq "(" } {
    set term [eco_parse_or]
    if { [eco_peek] ne ")" } {
      error "unbalanced brackets in a cell function"
    }
    incr ::eco_at
  } elseif { $token eq "0" } {
    set term 0
  } elseif { $token eq "1" } {
    set term "\$mask"
  } else {
    set term "\$in($token)"
  }
  while { [eco_peek] eq "'" } {
    incr ::eco_at
    set term "(~$term)"
  }
  return $term
}

# Output pin and expression of a combinational master, cached by name.
proc eco_master_function { master } {
  set name [$master getName]
  if { [info exists ::eco_functions($name)] } {
    return $::eco_functions($name)
  }
  set outputs {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" } {
      lappend outputs [$mterm getName]
    }
  }
  set cell [get_lib_cells -quiet */$name]
  if { [llength $outputs] != 1 || $cell eq "" } {
    utl::error FLW 970 "$name has no single output with a Liberty function"
  }
  set pin [get_lib_pins -quiet [get_full_name [lindex $cell 0]]/[lindex $outputs 0]]
  set text [get_property $pin function]
  if { $text eq "" } {
    utl::error FLW 970 "$name has no Liberty function"
  }
  set ::eco_functions($name) [list [lindex $outputs 0] [eco_function_expr $text]]
  return $::eco_functions($name)
}

proc eco_is_logic { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && ![$master isFiller]
    && [$master getType] eq "CORE"}]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Combinational cells behind a list of nets, up to registers, blocks and
# ports. Returns the cells in evaluation order and the nets where it stops.
proc eco_cone { nets } {
  set cells {}
  set sources {}
  set seen [dict create]
  set stack {}
  foreach net $nets {
    lappend stack [list $net 0]
  }
  array set state {}
  while { [llength $stack] > 0 } {
    lassign [lindex $stack end] net expanded
    set stack [lrange $stack 0 end-1]
    set key [$net getId]
    set driver [eco_driver $net]
    if { $driver eq "NULL" || ![eco_is_logic [$driver getInst]] } {
      if { ![dict exists $seen $key] } {
        dict set seen $key 1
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
        utl::error FLW 971 "combinational loop through [$inst getName]"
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

proc eco_random_word { } {
  set word 0
  for { set bit 0 } { $bit < $::eco_width } { incr bit 30 } {
    set word [expr {($word << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$word & $::eco_mask}]
}

# Values of every net of a cone. values is a dict from net id to value; the
# sources must be in it. A pin left open reads 0.
proc eco_simulate { cells values } {
  set mask $::eco_mask
  foreach inst $cells {
    lassign [eco_master_function [$inst getMaster]] output expression
    array unset in
    set out_net "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq $output } {
        set out_net $net
      } elseif { [$iterm isInputSignal] } {
        set in($pin) [expr {$net eq "NULL" ? 0 : [dict get $values [$net getId]]}]
      }
    }
    if { $out_net ne "NULL" } {
      dict set values [$out_net getId] [expr "($expression) & \$mask"]
    }
  }
  return $values
}

# Exhaustive check of a net's function over its own support, which must lie
# within the given source nets. function is an expression over $var(ID) for
# the source net ids. Returns 1 if equal, 0 if not, and fails beyond 16 inputs.
proc eco_prove { net support_nets function } {
  lassign [eco_cone [list $net]] cells sources
  set allowed {}
  foreach source $support_nets {
    lappend allowed [$source getId]
  }
  set inputs {}
  foreach source $sources {
    set driver [eco_driver $source]
    if { $driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [$source getId] ni $allowed } {
      return 0
    }
    lappend inputs [$source getId]
  }
  set count [llength $allowed]
  if { $count > 16 } {
    utl::error FLW 972 "[$net getName]: support of $count inputs is too wide to check"
  }
  set saved_width $::eco_width
  set saved_mask $::eco_mask
  set ::eco_width [expr {1 << $count}]
  set ::eco_mask [expr {(1 << $::eco_width) - 1}]
  set values [dict create]
  array unset var
  set index 0
  foreach id $allowed {
    set word 0
    for { set pattern 0 } { $pattern < $::eco_width } { incr pattern } {
      if { ($pattern >> $index) & 1 } {
        set word [expr {$word | (1 << $pattern)}]
      }
    }
    set var($id) $word
    dict set values $id $word
    incr index
  }
  foreach source $sources {
    if { ![dict exists $values [$source getId]] } {
      dict set values [$source getId] 0
    }
  }
  set mask $::eco_mask
  set expected [expr "($function) & \$mask"]
  set values [eco_simulate $cells $values]
  set actual [dict get $values [$net getId]]
  set ::eco_width $saved_width
  set ::eco_mask $saved_mask
  return [expr {$actual == $expected}]
}
