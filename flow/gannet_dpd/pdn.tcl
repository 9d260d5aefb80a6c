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
# The M6 pairs keep clear of both rows of tile pins, whose M6 landing tracks
# run across them: at an offset of 0.513 a VDD strap covered the south row's
# pins and the router found no access to them. The offset is found from the
# placed tiles' pins: the pair (0.288 + 0.096 + 0.288 um) goes to the middle
# of the widest gap that the two rows leave in the 5.4 um pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lly [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set m6_pitch 5.4
set pair_height [expr {0.288 + 0.096 + 0.288}]
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dpd_tile" } {
    continue
  }
  set box [[$inst findITerm ctl_done] getBBox]
  lappend spans [list [expr {[$box yMin] / double($dbu) - $core_lly}] [expr {[$box yMax] / double($dbu) - $core_lly}]]
}
if { [llength $spans] != 4 } {
  utl::error FLW 916 "expected the pins of four placed tiles, found [llength $spans]"
}
# Each span as its phase in the pitch; the free gaps lie between them.
set phases {}
foreach span $spans {
  lassign $span low high
  set start [expr {fmod($low, $m6_pitch)}]
  lappend phases [list $start [expr {$start + $high - $low}]]
}
set phases [lsort -real -index 0 $phases]
set best_gap -1
set best_middle 0
set count [llength $phases]
for { set i 0 } { $i < $count } { incr i } {
  set gap_start [lindex $phases $i 1]
  set next [lindex $phases [expr {($i + 1) % $count}] 0]
  if { $i + 1 == $count } {
    set next [expr {$next + $m6_pitch}]
  }
  set gap [expr {$next - $gap_start}]
  if { $gap > $best_gap } {
    set best_gap $gap
    set best_middle [expr {$gap_start + $gap / 2.0}]
  }
}
if { $best_gap < $pair_height + 1.0 } {
  utl::error FLW 917 "the tile pins leave no gap of [expr {$pair_height + 1.0}] um for the M6 pairs"
}
set m6_offset [expr {fmod($best_middle - $pair_height / 2.0 + $m6_pitch, $m6_pitch)}]
set m6_offset [expr {round($m6_offset * 1000) / 1000.0}]
utl::info FLW 918 "M6 pairs at offset $m6_offset um, [format %.3f [expr {($best_gap - $pair_height) / 2.0}]] um clear of the tile pins"
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4 -offset 2.0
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
