`verilator_config
// Four tile instances share one model of the tile instead of four inlined copies.
no_inline -module "dpd_tile"
