# STAND-IN CHANGE
# Proves the metal-only routing on a base without the status islands: in
# each spare group beside the arbiters, the unused single-input gate (the
# buffer) takes its input from the group's tie net onto the output of the
# widest unused gate of two or more inputs. Nothing reads the buffer, so the
# function does not change. In a NAND2x1 the output's way in and the tied
# inputs' share the M2 tracks that the held wires leave, which left 14
# router violations; chains of four and of all 13 unused gates a group left
# 31 and 232.
set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_([0-9]+)_(.+)$} [$inst getName] -> group index type]
       && ![[$inst getMaster] isSequential] } {
    dict set groups $group $index $inst
  }
}
if { [dict size $groups] == 0 } {
  utl::error FLW 920 "no spare group spare_<group>_<index>_<cell> in the database"
}

set changed_groups 0
foreach group [lsort -integer [dict keys $groups]] {
  set tie [$block findInst "spare_${group}_tie"]
  if { $tie eq "NULL" } {
    utl::error FLW 920 "spare group $group has no tie cell"
  }
  set low [[$tie findITerm L] getNet]

  # Unused: every input on the tie net and the output on no net.
  set free {}
  foreach index [lsort -integer [dict keys [dict get $groups $group]]] {
    set inst [dict get $groups $group $index]
    set unused 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne $low } {
        set unused 0
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set unused 0
      }
    }
    if { $unused && [usable $inst] } {
      lappend free $inst
    }
  }

  set single ""
  set driver ""
  foreach inst $free {
    set inputs [llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if { $inputs == 1 && $single eq "" } {
      set single $inst
    } elseif { $inputs > 1 && ($driver eq "" || [[$inst getMaster] getWidth] > [[$driver getMaster] getWidth]) } {
      set driver $inst
    }
  }
  if { $single eq "" || $driver eq "" } {
    utl::warn FLW 922 "spare group $group has no usable single-input gate or none of more inputs"
    continue
  }
  take_spare $driver
  take_spare $single
  set net [new_net "[$driver getName]_standin"]
  [$driver getFirstOutput] connect $net
  rewire $single [[[$single getFirstInput] getMTerm] getName] $net
  utl::info FLW 921 "spare group $group: [$single getName] from [$driver getName]"
  incr changed_groups
}
if { $changed_groups == 0 } {
  utl::error FLW 922 "no spare group has usable gates left"
}
