# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and up, and the platform's clock estimate of
# 51 ohm/um is far above M5's 19, so the tree is sized for M5 wire.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, which
# clocks them well ahead of the flops around them. Their clock pins are taken
# off the clock net here and joined to leaves of the register tree after it
# is built (cts_post.tcl), with the clock gate in front of a gated memory. CTS_MEMORY_MASTERS lists the memories' masters
# (glob patterns); other blocks, such as a hardened partition, stay sinks of
# the tree, which balances them by the insertion delay of their views.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "BLOCK" } {
    continue
  }
  set is_memory 0
  foreach pattern $::env(CTS_MEMORY_MASTERS) {
    if { [string match $pattern [$master getName]] } {
      set is_memory 1
    }
  }
  if { !$is_memory } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set clock_loads 0
    foreach other [$net getITerms] {
      if { [[$other getMTerm] getSigType] eq "CLOCK" } {
        incr clock_loads
      }
    }
    if { $clock_loads == 0 } {
      continue
    }

    # A memory behind its own clock gate keeps the gate, and the gate's clock pin is taken instead.
    set gate "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]] } {
        set gate [$other getInst]
      }
    }
    if { $gate ne "NULL" } {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      lappend ::memory_clock_pins [list [$gate getName] CLK [$net getName]]
    } else {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
    $iterm disconnect
  }
}
if { [llength $::memory_clock_pins] == 0 } {
  utl::error FLW 930 "no memory clock pins found on a clock net"
}
foreach entry $::memory_clock_pins {
  utl::info FLW 931 "memory clock [lindex $entry 0]/[lindex $entry 1] taken off [lindex $entry 2] for the tree"
}
