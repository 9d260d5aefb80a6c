foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set views $::env(VIEWS_DIR)
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# The committed constraints are read with the mode set, on the slow corner's
# wires, and written flat. Their port budgets then name the register nearest
# the mean clock arrival of this layout.
if { [info exists ::env(VIEW_MODE)] } {
  read_spef $::env(VIEW_SPEF)
  set ::MODE $::env(VIEW_MODE)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $views/gannet_dpd_$::MODE.sdc
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so the corners' files carry the
# same wires, apart from a few pin segments.
set corner $::env(VIEW_CORNER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/gannet_dpd_$corner.spef

# TIMING VIEW
# One corner a session, so that the view carries that corner's own
# clock-to-output. The constraints come without set_driving_cell, which would
# otherwise be counted into every arc. The SPEF is read after them, since a
# load set after it is timed wrongly until it is read again.
read_sdc $::env(VIEW_TIMING_SDC)
read_spef $views/gannet_dpd_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name gannet_dpd_$corner $views/gannet_dpd_$corner.lib

if { $corner ne "slow" } {
  exit
}

# ABSTRACT
# Every layer that the block uses, M1 to M7, is closed over the whole die, so
# that the accelerator routes across it on M8 and M9 alone.
write_abstract_lef -bloat_occupied_layers $views/gannet_dpd.lef

# NETLIST
# Cells without a signal pin (taps, fill, decaps) are left out, as in the
# flow's own final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/gannet_dpd.v
