# Detailed routing of the nets that the top's ECO touched
#
# Reads the database of eco_hold.py, in which every net that kept its wires is held as a
# special net with a copy of them, and routes the others. Each pass stops after
# TOP_ECO_ROUTE_ITERATIONS iterations: a violation that only moving a held wire can clear
# stays in every later iteration. The held nets named in a violation that is left, and those
# with a shape within TOP_ECO_RELEASE_MARGIN um of one on its own or a neighbouring layer
# (TOP_ECO_LAST_RELEASE_MARGIN before the last pass, which runs TOP_ECO_LAST_ITERATIONS
# iterations), are then released (the copy taken off, the wire removed and the guides given back), and
# the database is written for the next pass, which runs in a session of its own
# (ECO_ROUTE_PASS=2 and on, up to TOP_ECO_ROUTE_PASSES): run in the same session, the
# router took the new guides as unconnected (DRT-0218) on every released net. After the
# last pass, or the first without a violation, every held net is a plain net once more,
# with the wire it had before the ECO. Violations left after the last pass are reported
# and stay in the database for sign-off's drc and routing checks to judge.
source $::env(SCRIPTS_DIR)/load.tcl
set pass [expr {[env_var_exists_and_non_empty ECO_ROUTE_PASS] ? $::env(ECO_ROUTE_PASS) : 1}]
set passes $::env(TOP_ECO_ROUTE_PASSES)
if {$pass == 1} {
  load_design 5_4_eco_held.odb 5_route.sdc
} else {
  load_design 5_4_eco_pass[expr {$pass - 1}].odb 5_route.sdc
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(XHD_ROOT)/flow/xhd_top/eco_report.tcl
source $::env(XHD_ROOT)/flow/xhd_top/eco_held.tcl

# the held nets' guides, as eco_hold.py kept them
set guides {}
set file [open $::env(RESULTS_DIR)/5_4_eco_guides.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict lappend guides [lindex [split $line \t] 0] [lrange [split $line \t] 1 end]
  }
}
close $file

proc eco_release {net} {
  global guides tech
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net xhd_eco_held]
  # the held wire is detached: give it back to its net first, for the destroy to free it
  set wire [eco_held_wire $net]
  $wire attach $net
  odb::dbWire_destroy $wire
  if {![dict exists $guides [$net getName]]} {
    utl::error FLW 88 "eco_route: no guides kept for [$net getName]"
  }
  foreach guide [dict get $guides [$net getName]] {
    lassign $guide layer via x0 y0 x1 y1 congested term jumper
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
    $created setIsConnectedToTerm $term
    $created setIsJumper $jumper
  }
}

proc eco_route_pass {pass iterations} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc_$pass.rpt -verbose 1]
  if {$iterations ne ""} {
    lappend arguments -droute_end_iter $iterations
  }
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$arguments
}

# the held nets with a shape within margin of a box, on its layer or the next one up or
# down (a via counts on both its metals)
proc eco_nets_near {boxes margin} {
  set near {}
  if {$boxes eq {}} {
    return $near
  }
  set lx 1e18; set ly 1e18; set hx -1e18; set hy -1e18
  set grown {}
  foreach box $boxes {
    lassign $box level x0 y0 x1 y1
    lappend grown [list $level [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                     [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    set lx [expr {min($lx, $x0 - $margin)}]; set ly [expr {min($ly, $y0 - $margin)}]
    set hx [expr {max($hx, $x1 + $margin)}]; set hy [expr {max($hy, $y1 + $margin)}]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_held $net]} {
      continue
    }
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set bx0 [$sbox xMin]; set by0 [$sbox yMin]; set bx1 [$sbox xMax]; set by1 [$sbox yMax]
        if {$bx1 < $lx || $bx0 > $hx || $by1 < $ly || $by0 > $hy} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$sbox getTechLayer] getRoutingLevel]]
        }
        foreach box $grown {
          lassign $box level x0 y0 x1 y1
          if {$bx1 < $x0 || $bx0 > $x1 || $by1 < $y0 || $by0 > $y1} {
            continue
          }
          foreach shape_level $levels {
            if {abs($shape_level - $level) <= 1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend near [$net getName]
    }
  }
  return $near
}

set held 0
foreach net [$block getNets] {
  if {[eco_held $net]} {
    incr held
  }
}
utl::info FLW 84 "eco_route: $held nets held, [eco_open_nets] nets to route"

eco_route_pass $pass [expr {$pass < $passes ? $::env(TOP_ECO_ROUTE_ITERATIONS) : $::env(TOP_ECO_LAST_ITERATIONS)}]
lassign [eco_report_nets $::env(REPORTS_DIR)/5_eco_drc_$pass.rpt [$block getDbUnitsPerMicron]] \
  count names boxes
file delete $::env(RESULTS_DIR)/5_4_eco_pass$pass.odb
if {$count && $pass < $passes} {
  # the last pass gets a wider reach, since no later one can release what it leaves
  set reach [expr {$pass + 1 < $passes ? $::env(TOP_ECO_RELEASE_MARGIN) : $::env(TOP_ECO_LAST_RELEASE_MARGIN)}]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set near [eco_nets_near $boxes $margin]
  set released 0
  foreach name [lsort -unique [concat $names $near]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [eco_held $net]} {
      eco_release $net
      utl::info FLW 89 "eco_route: $name released"
      incr released
    }
  }
  utl::info FLW 90 "eco_route: $count violations after pass $pass, $released held nets released\
    ([llength $near] within the margin)"
  # the next pass, in a session of its own
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_pass$pass.odb
  exit
}
if {$count} {
  utl::warn FLW 95 "eco_route: $count violations after the last pass ($pass)"
} else {
  utl::info FLW 96 "eco_route: no violation after pass $pass"
}

# the held nets back to plain nets
eco_restore

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
