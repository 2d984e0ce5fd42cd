# pin cluster, top edge, right end
# One M5 pin every 0.24 um (five tracks), grouped by interface with clk in the middle. The
# order is fixed here rather than left to the pin placer, so that the abstract, and every
# engine instance at the top, keeps the same pin positions from run to run.
proc bus {name} {
  return [lsort -dictionary [lmap port [get_ports $name] {get_name $port}]]
}

set pins [concat \
  [bus in_data*] [bus in_count*] in_last in_valid in_ready \
  [bus cmd_frames*] [bus cmd_size*] [bus cmd_tag*] cmd_valid cmd_ready \
  [bus scan_in*] scan_en test_mode rst_n clk [bus scan_out*] \
  out_ready out_valid out_last [bus out_status*] [bus out_tag*] [bus out_count*] [bus out_data*]]

if {[llength $pins] != [llength [get_ports *]]} {
  utl::error FLW 922 "[llength [get_ports *]] ports, but the cluster places [llength $pins]"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set track_offset 0.012
set track_pitch 0.048
set pitch [expr {5 * $track_pitch}]
set pin_length 0.192
set y [expr {[$die yMax] / double($dbu) - $pin_length / 2}]
set right_end [expr {$track_offset + floor(([$die xMax] / double($dbu) - 2.0) / $track_pitch) * $track_pitch}]
set x [expr {$right_end - ([llength $pins] - 1) * $pitch}]
utl::info FLW 921 [format "%d pins from x = %.3f to %.3f um" [llength $pins] $x $right_end]

foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
  set x [expr {$x + $pitch}]
}

# pin escape
# A soft blockage under the cluster keeps logic out of the strip that the pin routes
# cross, while port and repair buffers may still go there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set escape_left [expr {round(($right_end - [llength $pins] * $pitch) * $dbu)}]
set escape_bottom [expr {[$core yMax] - round(3.0 * $dbu)}]
set escape [odb::dbBlockage_create $block $escape_left $escape_bottom [$core xMax] [$core yMax]]
$escape setSoft
