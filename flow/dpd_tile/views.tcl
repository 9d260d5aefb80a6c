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
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name dpd_tile_$corner $::env(VIEWS_DIR)/dpd_tile_$corner.lib
