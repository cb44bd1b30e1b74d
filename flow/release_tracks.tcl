# Reserved M7 tracks released before the abstract is written

set block [ord::get_db_block]
set released 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr released
  }
}
utl::info FLW 921 "Released $released reserved M7 tracks."
