# partition arms
# The top's own cells stay in the two strips and their corner. Each arm is covered from
# the die edge to the inner edge of its engines, channels included, by a hard placement
# blockage, and its rows are removed, so that the channels keep M1 and M2 for routing
# and need no taps.
set block [ord::get_db_block]
set die [$block getDieArea]
set arm_top [$die yMin]
set arm_right [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xhd_engine"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set arm_top [expr {max($arm_top, [$box yMax])}]
  }
  if {[$box xMin] == [$die xMin]} {
    set arm_right [expr {max($arm_right, [$box xMax])}]
  }
}
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $arm_top
odb::dbBlockage_create $block [$die xMin] [$die yMin] $arm_right [$die yMax]
puts "strips: horizontal arm up to y [ord::dbu_to_microns $arm_top], vertical arm up to x [ord::dbu_to_microns $arm_right]"

# rows in the strips only
# Rows wholly inside the horizontal arm go. The others restart at the first site right
# of the vertical arm.
set removed 0
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $arm_top} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  if {[$box xMin] >= $arm_right} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {[$box xMin] + int(ceil(double($arm_right - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orientation HORIZONTAL $sites $site_width
  incr trimmed
}
puts "strips: $removed rows removed, $trimmed rows trimmed, [llength [$block getRows]] rows left"
