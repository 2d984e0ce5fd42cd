# Repeaters for slew on the engine's routed database, after its ECO stage
#
# The ECO stage (engine_eco.tcl) repairs setup and hold, not slew, and a long routed wire
# can leave its far loads over the limit although the placement estimate was under it: on
# the layout of run engine-build-1 a placement buffer (BUFx5) drove 22 loads of the copy
# unit over about 130 um, and the six farthest read up to 347 ps at SS against the limit of
# 320 ps; the driver's own pin read 108 ps, so the wire's resistance made the slew and a
# larger driver would not have removed it.
#
# The stage reads an extraction of the database (engine_slew_extract.tcl), and where a data
# pin's slew is over the stage's limit (below) at SS or FF, the pins over it on that net,
# and every load of the net at least half as far from the driver as the nearest of them,
# get a buffer halfway between the driver and their centroid along an L-shaped path that is
# free of the SRAMs. Cells that are not new stay where they are; only the nets that the
# buffers split lose their wires. eco_hold.py and eco_route.tcl of the top's ECO stage then
# hold every other net and route those alone. With no pin over the limit the stage writes
# nothing and the database stays as it is. The buffers and the pins that they serve are
# listed in engine_slew.txt among the reports.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(XHD_ROOT)/flow/xhd_top/eco_slew_lib.tcl

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# the extraction of engine_slew_extract.tcl, a session before this one
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/engine_slew.spef
}

# the stage's limit in ns, 20 ps under sign-off's 320 ps, and its buffer
set limit 0.300
set buffer_cell BUFx6f_ASAP7_75t_L
if {[get_lib_cells -quiet */$buffer_cell] eq ""} {
  utl::error FLW 130 "engine_slew: no buffer $buffer_cell in the libraries"
}
# the stage's limit, for this session only (the Liberty limit still applies where lower)
set_max_transition [expr {$limit * 1e-9 / [sta::time_ui_sta 1.0]}] [current_design]

# pins over the limit at a corner, from the violator report
proc slew_violators {corner} {
  set file $::env(REPORTS_DIR)/engine_slew_check_$corner.txt
  report_check_types -max_slew -violators -corner $corner > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $handle
  return $pins
}

# the centre of an instance pin's shapes, in database units
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 131 "engine_slew: [get_full_name $pin] is not an instance pin"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set data_nets [dict create]
foreach corner {slow fast} {
  foreach name [slew_violators $corner] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 132 "engine_slew: violator $name is not a pin"
    }
    if {[get_property $pin direction] ne "input"} {
      # an output pin over the limit is a driver's own slew, which a repeater on its wire
      # does not mend
      utl::error FLW 133 "engine_slew: output pin $name over the limit"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      utl::error FLW 134 "engine_slew: clock pin $name over the limit"
    }
    dict lappend data_nets [get_full_name $net] $name
  }
}
set report [open $::env(REPORTS_DIR)/engine_slew.txt w]
puts $report "# engine_slew: data pins over $limit ns at SS or FF"
if {[dict size $data_nets] == 0} {
  puts $report "none"
  close $report
  utl::info FLW 135 "engine_slew: no pin over the limit, the database stays as it is"
  exit
}

remove_fillers
set cells [slew_cells $block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a point outside the core or inside an SRAM or a placement blockage
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc slew_blocked_here {x y} {
  global core_box blocked_boxes
  return [slew_blocked $x $y $core_box $blocked_boxes]
}

set added 0
dict for {net_name names} $data_nets {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    utl::error FLW 136 "engine_slew: net $net_name has no single driving pin"
  }
  lassign [pin_xy $driver] dx dy
  set reach {}
  foreach name $names {
    lassign [pin_xy [get_pins $name]] x y
    set far [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$reach eq "" || $far < $reach} {
      set reach $far
    }
  }
  set load_names $names
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_xy $pin] x y
    if {abs($x - $dx) + abs($y - $dy) >= $reach / 2.0} {
      lappend load_names [get_full_name $pin]
    }
  }
  set load_names [lsort -unique $load_names]
  set sx 0; set sy 0
  set loads {}
  foreach name $load_names {
    lassign [pin_xy [get_pins $name]] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    lappend loads [get_pins $name]
  }
  set n [llength $loads]
  lassign [slew_point $dx $dy [expr {round($sx / double($n))}] [expr {round($sy / double($n))}] 0.5 \
    slew_blocked_here] x y
  set um [ord::dbu_to_microns 1]
  set inst [insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -net $net -load_pins $loads \
    -location [list [expr {$x * $um}] [expr {$y * $um}]] -buffer_name engine_slew -net_name engine_slew_net]
  if {$inst eq "" || [sta::sta_to_db_inst $inst] eq "NULL"} {
    utl::error FLW 137 "engine_slew: no buffer after insert_buffer on $net_name"
  }
  puts $report "$net_name: $buffer_cell [get_full_name $inst] at [format {%.2f %.2f} [expr {$x * $um}] [expr {$y * $um}]]\
    for $n loads ([join $load_names { }]); driver [get_full_name $driver] at\
    [format {%.2f %.2f} [expr {$dx * $um}] [expr {$dy * $um}]]"
  incr added
}

# New cells keep a site free on either side, since a cell abutting a routed one can leave
# that cell's pins without an access point (DRT-1231); the others are locked meanwhile.
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_insts $name
  }
}
set_placement_padding -instances $new_insts -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $new_insts {
  set inst [$block findInst $name]
  puts $report "placed $name [[$inst getMaster] getName] at [format {%.2f %.2f} {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}]]"
}
slew_check_unmoved $block $cells

# wires to route again: every net whose pins changed
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    incr changed
    puts $report "reroute $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $report
utl::info FLW 138 "engine_slew: $added buffers, $changed nets lose their wires"
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
write_def $::env(RESULTS_DIR)/5_4_eco_edit.def
