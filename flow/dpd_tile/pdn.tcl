# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 STRAP COUNT
# The M6 pairs stop below the band along the port edge. Each pair is
# 0.288 + 0.096 + 0.288 um tall and keeps one spacing clear of the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_offset 0.513
set strap_pitch 5.4
set pair_height [expr {0.288 + 0.096 + 0.288}]
set room [expr {$::env(TILE_M6_BAND) - 0.032 - $pair_height - $core_lly - $strap_offset}]
set strap_pairs [expr {int(floor($room / $strap_pitch)) + 1}]

# CORE GRID
# The M6 straps are the tile's supply pins. The band is fed through M5 alone,
# over up to 45 um, so the M5 straps are 0.6 um wide every 2.7 um. At 0.312 um
# the tile dropped 1.46% (sign-off, run r4), nearly all of it in the band,
# against its 1.0% share; M5 carried 15% of the tile's routing there.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.6 -spacing 0.096 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset $strap_offset -number_of_straps $strap_pairs
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The memories bring their supply up on M4, which the core's M5 straps cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.*} -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}
