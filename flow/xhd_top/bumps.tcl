# supply bumps
# Each rail has bumps on a 40 um grid over the whole L (VDD at 20 + 40k, VSS at 40 + 40k in
# both directions), each a 16 um pad. A bump whose pad does not lie wholly inside the die
# is left out. Sign-off takes as sources the crossings of the bump's own M8 and M9 straps
# under its pad.
set bump_pitch 40.0
set pad 16.0
set origins {VDD {20.0 20.0} VSS {40.0 40.0}}

set die_points $::env(TOP_OUTLINE)
proc inside_die {x y} {
  upvar die_points points
  set inside 0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc straps {net_name layer_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set half [expr {$pad / 2.0}]
set text "# written by flow/xhd_top/bumps.tcl from the bumps of the top's grid\n\[power\]\n"
foreach {net origin} $origins {
  lassign $origin x0 y0
  set verticals [straps $net M9]
  set horizontals [straps $net M8]
  set sources {}
  set bumps 0
  for {set bx $x0} {$bx + $half <= $die_width} {set bx [expr {$bx + $bump_pitch}]} {
    for {set by $y0} {$by + $half <= $die_height} {set by [expr {$by + $bump_pitch}]} {
      set corners_inside 1
      foreach {dx dy} [list -$half -$half $half -$half $half $half -$half $half] {
        if {![inside_die [expr {$bx + $dx}] [expr {$by + $dy}]]} {
          set corners_inside 0
        }
      }
      if {!$corners_inside} {
        continue
      }
      set points {}
      foreach vertical $verticals {
        lassign $vertical vx0 vy0 vx1 vy1
        set x [expr {($vx0 + $vx1) / 2.0}]
        if {$vx1 < $bx - $half || $vx0 > $bx + $half} {
          continue
        }
        foreach horizontal $horizontals {
          lassign $horizontal hx0 hy0 hx1 hy1
          set y [expr {($hy0 + $hy1) / 2.0}]
          if {$hy1 < $by - $half || $hy0 > $by + $half} {
            continue
          }
          if {$x >= $hx0 && $x <= $hx1 && $y >= $vy0 && $y <= $vy1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
      if {![llength $points]} {
        error "bumps: no $net strap crossing under the bump at ($bx, $by)"
      }
      lappend sources {*}$points
      incr bumps
    }
  }
  puts "bumps: $net has $bumps bumps and [llength $sources] source points"
  append text "sources.$net = \[\n  [join $sources ",\n  "],\n\]\n"
}

set file [open $::env(RESULTS_DIR)/power_sources.toml w]
puts -nonewline $file $text
close $file

# The committed copy is what sign-off reads, so it must match the grid built here.
set committed [file join $::env(XHD_ROOT) flow xhd_top power_sources.toml]
set recorded ""
if {[file exists $committed]} {
  set file [open $committed]
  set recorded [read $file]
  close $file
}
if {$recorded ne $text} {
  utl::error FLW 13 "bumps: $committed differs from the grid built here"
}
