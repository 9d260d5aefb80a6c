# READING A SYNTHESIZED NETLIST
# A structural netlist as synthesis writes it: per module its ports and its
# cells, each pin with its bit nets, most significant bit first. Bit selects
# and escaped names become plain names such as request[3].

proc eco_netlist_tokens { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bB][01xXzZ]+|[0-9]+|[(){}\[\]:;,.#=]} $text]
}

proc eco_netlist_next { } {
  set token [lindex $::eco_netlist $::eco_netlist_at]
  incr ::eco_netlist_at
  return $token
}

proc eco_netlist_expect { token } {
  set found [eco_netlist_next]
  if { $found ne $token } {
    utl::error FLW 975 "netlist: expected '$token', found '$found' at token $::eco_netlist_at"
  }
}

proc eco_netlist_name { token } {
  if { [string index $token 0] eq "\\" } {
    return [string range $token 1 end]
  }
  return $token
}

# One connection: a net, a bit, a constant or a concatenation.
proc eco_netlist_bits { module } {
  set token [eco_netlist_next]
  if { $token eq "\{" } {
    set bits {}
    while { 1 } {
      lappend bits {*}[eco_netlist_bits $module]
      set token [eco_netlist_next]
      if { $token eq "\}" } {
        return $bits
      }
    }
  }
  if { [regexp {^[0-9]+'[bB]([01xXzZ]+)$} $token -> digits] } {
    return [lmap digit [split $digits ""] { format "1'b%s" $digit }]
  }
  set name [eco_netlist_name $token]
  if { [lindex $::eco_netlist $::eco_netlist_at] eq "\[" } {
    incr ::eco_netlist_at
    set bit [eco_netlist_next]
    eco_netlist_expect "\]"
    return [list "$name\[$bit\]"]
  }
  if { [dict exists $::eco_netlist_ranges $module $name] } {
    lassign [dict get $::eco_netlist_ranges $module $name] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for { set index $msb } { $index != $lsb + $step } { incr index $step } {
      lappend bits "$name\[$index\]"
    }
    return $bits
  }
  return [list $name]
}

proc eco_read_netlist { path } {
  set ::eco_netlist [eco_netlist_tokens $path]
  set ::eco_netlist_at 0
  set ::eco_netlist_ranges [dict create]
  set modules [dict create]
  while { $::eco_netlist_at < [llength $::eco_netlist] } {
    if { [eco_netlist_next] ne "module" } {
      continue
    }
    set module [eco_netlist_name [eco_netlist_next]]
    set ports {}
    set cells [dict create]
    while { [eco_netlist_next] ne ";" } {
    }
    while { 1 } {
      set token [eco_netlist_next]
      if { $token eq "endmodule" } {
        break
      }
      if { $token in {input output inout wire} } {
        set span {}
        if { [lindex $::eco_netlist $::eco_netlist_at] eq "\[" } {
          incr ::eco_netlist_at
          set msb [eco_netlist_next]
          eco_netlist_expect ":"
          set lsb [eco_netlist_next]
          eco_netlist_expect "\]"
          set span [list $msb $lsb]
        }
        while { 1 } {
          set name [eco_netlist_name [eco_netlist_next]]
          if { $span ne {} } {
            dict set ::eco_netlist_ranges $module $name $span
          }
          if { $token ne "wire" } {
            lappend ports $name $token
          }
          if { [eco_netlist_next] eq ";" } {
            break
          }
        }
        continue
      }
      if { $token eq "assign" } {
        utl::error FLW 976 "netlist: module $module has an assign, which the ECO does not take"
      }
      set master [eco_netlist_name $token]
      set name [eco_netlist_name [eco_netlist_next]]
      eco_netlist_expect "("
      set pins [dict create]
      while { [lindex $::eco_netlist $::eco_netlist_at] ne ")" } {
        if { [lindex $::eco_netlist $::eco_netlist_at] eq "," } {
          incr ::eco_netlist_at
          continue
        }
        eco_netlist_expect "."
        set pin [eco_netlist_name [eco_netlist_next]]
        eco_netlist_expect "("
        if { [lindex $::eco_netlist $::eco_netlist_at] eq ")" } {
          set bits {}
        } else {
          set bits [eco_netlist_bits $module]
        }
        eco_netlist_expect ")"
        dict set pins $pin $bits
      }
      eco_netlist_expect ")"
      eco_netlist_expect ";"
      dict set cells $name [list $master $pins]
    }
    dict set modules $module [dict create ports $ports cells $cells]
  }
  return $modules
}

# Bit names of a port of a module, most significant first.
proc eco_port_bits { module port } {
  if { [dict exists $::eco_netlist_ranges $module $port] } {
    lassign [dict get $::eco_netlist_ranges $module $port] msb lsb
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for { set index $msb } { $index != $lsb + $step } { incr index $step } {
      lappend bits "$port\[$index\]"
    }
    return $bits
  }
  return [list $port]
}
