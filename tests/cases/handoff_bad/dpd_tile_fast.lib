library (dpd_tile_fast) {
}
