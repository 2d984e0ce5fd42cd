# Two faults that the built tree leaves, mended in the tree stage (clock_balance.tcl and
# cts_post.tcl) and looked
# for again by the repair after routing (eco_repair.tcl), which then finds none.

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

# scan_out ports
# The tree stage stitches the chains again after the ports were buffered, so a chain's last
# flop can drive its port directly (scan_out[25] in run top-signoff-2). Such a port gets a
# BUFx4 of its own at the pin; detailed placement then legalizes it. The port's net keeps
# the port's name, as port_net_names.tcl requires.
proc tree_fixes_scan_out {tag} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 102 "$tag: no BUFx4_ASAP7_75t_R master"
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    regexp {\[([0-9]+)\]} [$bterm getName] -> index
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
  }
  port_net_names_repair
  port_net_names_check
  return $buffered
}
