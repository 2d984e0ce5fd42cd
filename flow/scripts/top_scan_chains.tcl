# order along the strips, snaking across their width in 2 um steps
proc top_scan_chain_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    # position along the L, from the top of the vertical strip to the end of the other
    if {$y > $x} {
      set along [expr {-$y}]
      set across $x
    } else {
      set along $x
      set across $y
    }
    set step [expr {int(floor($along / 2.0))}]
    set across [expr {$step % 2 ? -$across : $across}]
    lappend keyed [list $step $across $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# A chain that ended on a synchronizer's first stage would give the crossing an
# unsynchronized path in shift, so the last flop that is none moves to the end.
proc top_scan_chain_stitch {index flops} {
  set block [ord::get_db_block]
  for {set tail [expr {[llength $flops] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![string match {*.stage1$*} [[lindex $flops $tail] getName]]} {
      break
    }
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  # the tie cell that held the port low goes once it drives nothing else
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts "top_scan_chains: chain $index has [llength $flops] flops"
}

# three chains in clk (scan ports 24 to 26) and one in hclk (27)
proc top_scan_chains {} {
  set scan_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    }
  }
  foreach clock {clk hclk} {
    set members {}
    foreach register [all_registers -clock $clock -edge_triggered] {
      set name [[sta::sta_to_db_inst $register] getName]
      if {[dict exists $scan_flops $name]} {
        lappend members [dict get $scan_flops $name]
      }
    }
    set domain($clock) [top_scan_chain_order $members]
  }

  set count [llength $domain(clk)]
  set length [expr {($count + 2) / 3}]
  for {set chain 0} {$chain < 3} {incr chain} {
    top_scan_chain_stitch [expr {24 + $chain}] \
      [lrange $domain(clk) [expr {$chain * $length}] [expr {min($count, ($chain + 1) * $length) - 1}]]
  }
  top_scan_chain_stitch 27 $domain(hclk)

  set stitched [expr {$count + [llength $domain(hclk)]}]
  if {$stitched != [dict size $scan_flops]} {
    error "top_scan_chains: $stitched of [dict size $scan_flops] scan flops are in a chain"
  }
}
