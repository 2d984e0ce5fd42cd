# Faults that the built tree leaves, mended in the tree stage (clock_balance.tcl and
# cts_post.tcl). The load cells and scan_out ports are looked for again by the repair after
# routing (eco_repair.tcl), which then finds none.

# Clock load cells
# The tree builder balances a leaf with load cells (clkload*). Some stood up to 200 um from
# their leaf, at the die's top edge, and the wire to them gave the leaves of u_dispatch's
# command registers 0.49 ns of slew at SS (run top-signoff-1). Each one more than 20 um from
# its driver moves next to it; detailed placement then legalizes it.
proc tree_fixes_load_cells {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 100 "$tag: load cell [$inst getName] has no input net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 101 "$tag: load cell [$inst getName] has no driver on [$net getName]"
    }
    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] lx ly
    if {abs($dx - $lx) + abs($dy - $ly) > 20 * $dbu} {
      $inst setLocation $dx $dy
      utl::info FLW 74 [format "%s: %s moved from (%.1f, %.1f) to its driver %s at (%.1f, %.1f) um" \
        $tag [$inst getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [$driver getName] \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
      incr moved
    }
  }
  utl::info FLW 75 "$tag: $moved clock load cells moved"
  return $moved
}

# clock gate buffers
# Each x1 clock gate drives its registers through a strong buffer placed beside it before
# the tree is built, but after the tree builder and the legalizer 57 of them stood more
# than 5 um away, up to 43 um. The gate then drove that wire itself,
# and the routed wire of u_input_router.skid[1] (14.7 fF, 98 ps of slew) made its registers'
# clock 15 ps later than the tree stage's estimate and their scan inputs miss hold by 9.7 ps
# at FF (run top-signoff-4). Each such buffer goes back to the first free place in the
# gate's row or the rows next to it, held FIRM while the cells around it are legalized.
proc tree_fixes_gate_buffers {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fixed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set moved {}
  foreach gate [$block getInsts] {
    if {![top_is_clock_gate $gate]} {
      continue
    }
    set buffer [$block findInst [$gate getName]_buffer]
    if {$buffer eq "NULL"} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign [$buffer getLocation] buffer_x buffer_y
    if {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y) <= 5 * $dbu} {
      continue
    }
    set width [[$buffer getMaster] getWidth]
    set found 0
    foreach row_step {0 1 -1 2 -2} {
      set y [expr {$gate_y + $row_step * $row_height}]
      foreach step {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16 -24 24 -32 32} {
        set x [expr {[[$gate getBBox] xMax] + $step * $site_width}]
        set free 1
        set spans {}
        if {[dict exists $fixed $y]} {
          set spans [dict get $fixed $y]
        }
        foreach span $spans {
          lassign $span low high
          if {$low < $x + $width && $high > $x} {
            set free 0
            break
          }
        }
        if {$free && [top_row_at $block $x $y $width]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      utl::warn FLW 106 "$tag: no free place beside [$gate getName] for its buffer"
      continue
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend fixed $y [list $x [expr {$x + $width}]]
    lappend moved $buffer
  }
  if {$moved ne {}} {
    detailed_placement
    foreach buffer $moved {
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 107 "$tag: [llength $moved] clock gate buffers moved back beside their gates"
  return [llength $moved]
}

proc top_row_at {block x y width} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return 1
    }
  }
  return 0
}

# scan_out ports
# The tree stage stitches the chains again after the ports were buffered, so a chain's last
# flop can drive its port directly (scan_out[25] in run top-signoff-2). Such a port gets a
# BUFx4 of its own at the pin; detailed placement then legalizes it. The port's net keeps
# the port's name, as port_net_names.tcl requires.
# A chain's last flop also serves the function and may have no reset, so outside shift the
# port would follow it, unknown until it is first loaded (scan_out[24] in the four-state
# check of run top-route-7). Each port's buffer is therefore fed through an AND2 with the
# buffered scan_en, as in the engine. The ports of the engines' chains come gated from the
# engine.
proc tree_fixes_scan_enable {block} {
  set port_net [[$block findBTerm scan_en] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  utl::error FLW 104 "no input buffer on scan_en"
}

proc tree_fixes_scan_out {tag} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
  if {$buffer_master eq "NULL" || $and_master eq "NULL"} {
    utl::error FLW 102 "$tag: no BUFx4_ASAP7_75t_R or AND2x2_ASAP7_75t_R master"
  }
  set scan_enable [tree_fixes_scan_enable $block]
  set buffered 0
  set gated 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    regexp {\[([0-9]+)\]} [$bterm getName] -> index
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 105 "$tag: [$bterm getName] has no driver"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$index]
      set port_net [odb::dbNet_create $block scan_out_port$index]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      if {[$net getName] eq [$bterm getName]} {
        $net rename scan_out_chain$index
      }
      set pin_box [$bterm getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
      utl::info FLW 76 "$tag: [$bterm getName] buffered, driven before by [$driver getName]"
      incr buffered
      set driver $buffer
    }

    # gate in front of the port's buffer
    if {[$block findInst scan_out_gate$index] ne "NULL"} {
      continue
    }
    set input [$driver findITerm A]
    set chain_net [$input getNet]
    set source [$chain_net getFirstOutput]
    while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      set source [[[[$source getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
      continue
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate$index]
    set gated_net [odb::dbNet_create $block scan_out_gated$index]
    $input disconnect
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    $input connect $gated_net
    lassign [$driver getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gated
  }
  utl::info FLW 103 "$tag: $gated scan_out ports gated with scan_en"
  port_net_names_repair
  port_net_names_check
  return $buffered
}
