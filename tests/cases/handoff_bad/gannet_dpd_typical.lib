library (gannet_dpd_typical) {
}
