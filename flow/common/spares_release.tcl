# SPARE CELLS RELEASED
# The islands stood FIXED through global placement so that the placer, which
# starts again from the centre, left them where they were made. Placed again,
# they are legalized beside that point with the rest.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst isFixed] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if { $released == 0 } {
  utl::error FLW 1120 "no spare cells to release after global placement"
}
utl::info FLW 1121 "spare cells released for legalization: $released"
