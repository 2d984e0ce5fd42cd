# engine partitions
# Engine 0 sits in the elbow, engines 1 to 3 form the horizontal arm (mirrored so that
# their pin clusters face the corner) and engines 4 and 5 the vertical arm. Partitions
# are 10 um apart.
set channel 10.0
set arrangement {
  0 {0 0 R0}
  1 {1 0 MY}
  2 {2 0 MY}
  3 {3 0 MY}
  4 {0 1 R0}
  5 {0 2 R0}
}

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "xhd_engine"} {
    continue
  }
  if {![regexp {^u_engine(\d)$} [$inst getName] -> index]} {
    error "macros: unexpected engine instance [$inst getName]"
  }
  lassign [dict get $arrangement $index] column row orientation
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$column * ($width + $channel)}]
  set y [expr {$row * ($height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at ($x, $y) $orientation"
  incr placed
}
if {$placed != 6} {
  error "macros: found $placed engines, expected 6"
}
