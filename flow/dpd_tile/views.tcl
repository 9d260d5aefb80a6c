# ROUTED TIMING VIEW
# One corner a session, from the extracted layout with the built tree. The
# constraints come without set_driving_cell, which would otherwise be counted
# into every arc of the view.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# CONSTRAINTS OF A MODE
# The committed constraints are read with the mode set, on the extracted
# wires, and written flat for the hand-off. Their port budgets then name the
# register nearest the mean clock arrival of this layout.
if { [info exists ::env(VIEW_MODE)] } {
  set ::MODE $::env(VIEW_MODE)
  read_sdc $::env(VIEW_MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEWS_DIR)/dpd_tile_$::MODE.sdc
  exit
}

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# SCAN ARCS
# The functional constraints hold scan_en low, which leaves the view no arc on
# it. Here it is timed like scan_in, against the clock's mean arrival, so that
# the view carries its setup and hold to clk (the SE pins and the clock gates'
# test enable) and the top's shift and capture modes time the tile's enable.
# The tile does not read test_mode, which therefore has no arc.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name dpd_tile_$corner $::env(VIEWS_DIR)/dpd_tile_$corner.lib
