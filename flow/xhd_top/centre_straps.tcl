# M7 straps over the middle of each engine
#
# The IR analysis feeds a hardened partition's current into the middle of each of its supply
# pins. The engine's pins are M6 straps across the whole partition, so each engine's current
# (about 0.21 A at 0.148 W) enters at x = 115 um of each strap, 4 to 6 um from the nearest M7
# strap of the engine's grid, and the M6 between took most of the 3.4% drop of run
# top-signoff-1 (0.38 ohm a square over 0.288 um: about 3.4 ohm to the two straps at 5 mA a
# pin). One VDD and one VSS strap is added beside that middle line in each engine, as a
# copy of a strap of the same net in the same engine: the same width, and the same via
# arrays down to the engine's pins (V6) and up to the M8 straps (V7), moved sideways.
#
# The straps are added with the floorplan's grid (pdn_post.tcl), before any signal is
# routed. centre_straps_add returns their boxes (dbu, with the layer's spacing around them).

proc centre_straps_templates {inst net_name} {
  # the M7 stripes of the net over this engine, with their vias
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set halo [expr {2 * [$block getDbUnitsPerMicron]}]
  set net [$block findNet $net_name]
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # the engine's grid reaches its halo of 1 um
      if {[$sbox xMin] < [$box xMin] - $halo || [$sbox xMax] > [$box xMax] + $halo
          || [$sbox yMin] < [$box yMin] - $halo || [$sbox yMax] > [$box yMax] + $halo} {
        continue
      }
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[[$sbox getTechLayer] getName] eq "M7" && [$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]} {
        lappend straps [list $swire $sbox]
      }
    }
  }
  return [list $straps $vias]
}

proc centre_straps_add {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spacing [[[ord::get_db_tech] findLayer M7] getSpacing]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach net_name {VDD VSS} side {-1 1} {
      set iterm [$inst findITerm $net_name]
      lassign [$iterm getAvgXY] found centre_x centre_y
      if {!$found} {
        utl::error FLW 91 "centre_straps: [$inst getName] has no $net_name pin shapes"
      }
      lassign [centre_straps_templates $inst $net_name] straps vias
      if {![llength $straps]} {
        utl::error FLW 92 "centre_straps: no $net_name M7 strap over [$inst getName]"
      }
      # the template: the strap nearest the middle
      set best ""
      foreach item $straps {
        set sbox [lindex $item 1]
        set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $centre_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance {*}$item]
        }
      }
      lassign $best distance swire template
      set width [expr {[$template xMax] - [$template xMin]}]
      # the strap's inner edge 0.128 um from the middle line, VDD left and VSS right
      set inner [expr {round(0.128 * $dbu)}]
      if {$side < 0} {
        set x1 [expr {$centre_x - $inner}]
        set x0 [expr {$x1 - $width}]
      } else {
        set x0 [expr {$centre_x + $inner}]
        set x1 [expr {$x0 + $width}]
      }
      set dx [expr {$x0 - [$template xMin]}]
      odb::dbSBox_create $swire [$template getTechLayer] $x0 [$template yMin] $x1 [$template yMax] STRIPE
      set copied 0
      foreach via $vias {
        if {[$via xMin] != [$template xMin] || [$via xMax] != [$template xMax]} {
          continue
        }
        lassign [$via getViaXY] vx vy
        set master [$via getBlockVia]
        if {$master eq "NULL"} {
          utl::error FLW 93 "centre_straps: via at ($vx, $vy) has no block via"
        }
        odb::dbSBox_create $swire $master [expr {$vx + $dx}] $vy STRIPE
        incr copied
      }
      utl::info FLW 94 [format "centre_straps: %s %s strap at x %.3f to %.3f um with %d vias" \
        [$inst getName] $net_name [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $copied]
      lappend keepouts [list [expr {$x0 - $spacing}] [$template yMin] [expr {$x1 + $spacing}] [$template yMax]]
    }
  }
  return $keepouts
}
