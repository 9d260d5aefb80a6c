library (gannet_dpd_slow) {
}
