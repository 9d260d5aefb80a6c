# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the spine. The M7 straps run over the whole
# die and are the supply pins. V6 arrays take a 78 nm cut pitch, since the
# default pitch breaks the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
# The M6 pairs sit 0.62 um clear of both rows of tile pins, which lie 2.06 to
# 2.29 um into the 5.4 um pitch. At an offset of 0.513 a VDD strap covered the
# south row's pins and the router found no access to them.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.82
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# TILES
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells {dpd_tile} -halo 0.5
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# BANKS
# The banks' M4 supply stripes took their current through the one or two core
# M5 straps that cross each bank, and the banks dropped 2.07% on VDD and 2.13%
# on VSS at sign-off (t15) against the 2.0% limit. M5 straps of their own, every
# 1.08 um across each bank, tie the stripes to the core's M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo 1.0
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
