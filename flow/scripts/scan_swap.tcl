# plain flops to scan flops
# odb refuses swapMaster between DFFHQN and SDFH, whose pin lists differ, so each flop is
# made again under its own name. With SE low both store D and drive QN alike.
# Flops with an asynchronous set or reset (DFFASRHQN) have no scan twin and stay.
# Until the chains are stitched, SI takes the flop's own QN, so that placement and repair
# see a shift path at every flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$old_master getName] -> edge drive vt]} {
    continue
  }
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    utl::error FLW 911 "no scan twin for [$old_master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {CLK D QN VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan]
    [$scan_flop findITerm QN] connect [dict get $nets QN]
  }
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 912 "$swapped flops swapped for scan flops"
