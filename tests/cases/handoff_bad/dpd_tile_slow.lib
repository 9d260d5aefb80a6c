library (dpd_tile_slow) {
}
