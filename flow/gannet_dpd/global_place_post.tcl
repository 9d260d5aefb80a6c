source $::env(COMMON_FLOW_DIR)/spares_release.tcl

# SPINE REGIONS RELEASED
# The regions gather each unit's cells during global placement only. The
# legalizer keeps every cell of no group out of them, so the tree's and the
# repairs' buffers were put up to 50 um from their loads, in the strips between
# regions (t20: APB leaf buffers 40 to 50 um from their registers, and 64 APB
# clock pins over the slew limit). Once the groups are gone, later cells are
# legalized beside their loads and placed cells stay where they are.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
if { [llength [$block getGroups]] > 0 || [llength [$block getRegions]] > 0 } {
  utl::error FLW 944 "groups or regions are left after their release"
}
utl::info FLW 945 "released $released spine regions after global placement"
