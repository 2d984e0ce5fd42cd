read_db $::env(ENGINE_CHECK_SOURCE)
set bank [lindex [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]] 0]
set inst [[ord::get_db_block] findInst $bank]
set before [$inst getBBox]
set x [$before xMin]
set y [$before yMin]
utl::info FLW 931 "turning $bank from [$inst getOrient] to R0 in place"

$inst setPlacementStatus PLACED
$inst setOrient R0
set after [$inst getBBox]
lassign [$inst getLocation] location_x location_y
$inst setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
$inst setPlacementStatus LOCKED
write_db $::env(ENGINE_CHECK_DB)
