library (dpd_tile_typical) {
}
