# usage: ENGINE_CHECK_DB=placed.odb openroad -exit flow/scripts/engine_check.tcl
set target_utilization 0.52
set halo 2.0
set top_layer M6
set pin_region_left 0.6
set scan_exclusions {
  u_reset_sync/ "reset synchronizer, asynchronous clear"
}

read_db $::env(ENGINE_CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report {item passed figure} {
  upvar misses misses
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $figure]
  } else {
    puts [format "MISS  %-22s %s" $item $figure]
    incr misses
  }
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / $core_area}]
report utilization [expr {$utilization >= $target_utilization}] \
  [format "%.1f%% of %.0f um2 core (cells, taps and macros), target %.0f%%" \
    [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]

# macro orientation
# In each bank row the banks alternate MY and R0 from the left, so that every pair faces
# its channel. The symbol tables face each other, and the staging memory faces the pins.
set banks {}
set small {}
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_256x32 { lappend small $inst }
  }
}
set turned {}
set rows {}
foreach inst $banks {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set index 0
  foreach inst $row {
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} {
      lappend turned "[$inst getName] [$inst getOrient] (expected $expected)"
    }
    incr index
  }
}
foreach inst $small {
  set name [$inst getName]
  if {[regexp -nocase {input|staging|ring} $name]} {
    set expected MY
  } elseif {[regexp {1\D*$} $name]} {
    set expected R0
  } else {
    set expected MY
  }
  if {[$inst getOrient] ne $expected} {
    lappend turned "$name [$inst getOrient] (expected $expected)"
  }
}
report "macro orientation" [expr {[llength $banks] == 16 && [llength $small] == 3 && ![llength $turned]}] \
  "[llength $banks] banks in [dict size $rows] rows, [llength $small] small memories, [llength $turned] turned [join $turned {, }]"

# macro placement and keep-outs
# The keep-outs are the rows cut around each macro. Cells are held to them once the
# placement is legal; a global placement is judged by its rows alone.
set unfixed {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend unfixed [$inst getName]
  }
}
set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$inst getName]]
}
proc intrusions {boxes keepouts} {
  set count 0
  set first ""
  foreach {box label} $boxes {
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 name
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr count
        if {$first eq ""} {
          set first "$label in the keep-out of $name"
        }
      }
    }
  }
  return [list $count $first]
}
set row_boxes {}
foreach row [$block getRows] {
  lappend row_boxes [$row getBBox] [$row getName]
}
lassign [intrusions $row_boxes $keepouts] row_intrusions first_row
set legal [expr {[info exists ::env(ENGINE_CHECK_LEGAL)] && $::env(ENGINE_CHECK_LEGAL)}]
set cell_boxes {}
if {$legal} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cell_boxes [$inst getBBox] [$inst getName]
    }
  }
}
lassign [intrusions $cell_boxes $keepouts] cell_intrusions first_cell
report "macro keep-outs" [expr {![llength $unfixed] && !$row_intrusions && !$cell_intrusions}] \
  [format "%.1f um around %d macros, %d rows inside, %s, %d macros not fixed %s %s" \
    $halo [llength $macros] $row_intrusions \
    [expr {$legal ? "$cell_intrusions cells inside" : "cells not judged before legalization"}] \
    [llength $unfixed] [join $unfixed { }] [string trim "$first_row $first_cell"]]

# pin sides
set die [$block getDieArea]
set region_left [expr {[$die xMin] + $pin_region_left * [$die dx]}]
set signal_pins 0
set stray {}
set pin_left [$die xMax]
set pin_right [$die xMin]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box yMax] != [$die yMax] || [$box xMin] < $region_left} {
    lappend stray [$bterm getName]
  }
  set pin_left [expr {min($pin_left, [$box xMin])}]
  set pin_right [expr {max($pin_right, [$box xMax])}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report "pin sides" [expr {![llength $stray]}] \
  [format "%d signal pins on the top edge from x = %.2f to %.2f um (right end from %.2f), %d elsewhere %s" \
    $signal_pins [um $pin_left] [um $pin_right] [um $region_left] [llength $stray] [lrange $stray 0 9]]

# routing layers
# Signals stay on M6 and below, and the supply pins are the M6 straps.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
set high_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high_wires [$net getName]
      break
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$name:none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend supply_layers $name:[[$shape getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high_supply [$net getName]
      }
    }
  }
}
set layers_met [expr {$max_level > 0 && $max_level <= $top_level && ![llength $high_wires] && ![llength $high_pins]
  && ![llength $high_supply] && $supply_layers eq [list VDD:$top_layer VSS:$top_layer]}]
report "routing layers" $layers_met \
  [format "signal layers up to %s, %d nets and %d pins above %s, supply pins on %s, %d supply shapes above" \
    [expr {$max_level > 0 ? [[$tech findRoutingLayer $max_level] getName] : "unset"}] \
    [llength $high_wires] [llength [lsort -unique $high_pins]] $top_layer $supply_layers [llength $high_supply]]

# scan flops
set scan_flops 0
set excluded 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    set reason ""
    foreach {pattern why} $scan_exclusions {
      if {[string first $pattern [$inst getName]] >= 0} {
        set reason $why
      }
    }
    if {$reason ne ""} {
      incr excluded
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
report "scan flops" [expr {$scan_flops > 0 && ![llength $plain]}] \
  [format "%d scan flops, %d excluded (%s), %d plain %s" $scan_flops $excluded \
    [join [dict values $scan_exclusions] {; }] [llength $plain] [lrange $plain 0 4]]

# port registers
# The clock and the two scan controls fan out to every flop by design, and so does rst_n
# in test mode, where it passes around its synchronizer.
source [file join [file dirname [info script]] port_registers.tcl]
lassign [port_registers $block {clk scan_en test_mode rst_n}] port_count port_misses
report "port registers" [expr {$port_count > 0 && ![llength $port_misses]}] \
  [format "%d ports, %d over %d register pins, %d cells or %d buffers %s" $port_count \
    [llength $port_misses] $port_register_limit $port_depth_limit $port_buffer_limit [lrange $port_misses 0 4]]

if {$misses} {
  puts "$misses of 7 checks missed"
  exit 1
}
puts "all 7 checks passed"
