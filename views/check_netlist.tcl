source [file join [file dirname [info script]] common.tcl]
set level $::env(VIEWS_LEVEL)
set path $::env(VIEWS_NETLIST)
set physical $::env(VIEWS_PHYSICAL)
check::need $path
check::need $::env(VIEWS_DB)

proc signal_master {master} {
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# A net is named by the ports on it, if any, since a port's net may carry another name.
proc net_key {net} {
  if {$net eq "NULL"} {
    return -
  }
  set ports [lsort [lmap term [$net getBTerms] { check::plain [$term getName] }]]
  if {[llength $ports]} {
    return "port [join $ports]"
  }
  return [check::plain [$net getName]]
}

# The final database in a database of its own. The netlist is read into the session's own,
# linked to the LEF views of its cells.
set final_db [odb::dbDatabase_create]
if {[catch {odb::read_db $final_db $::env(VIEWS_DB)} message]} {
  check::fail "$::env(VIEWS_DB) cannot be read: $message"
}
set final [[$final_db getChip] getBlock]
suppress_message ORD 2011
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
if {[catch {read_verilog $path} message] || [catch {link_design $level} message]} {
  check::fail "$path does not link: $message"
}
set block [ord::get_db_block]

# ports
set expected {}
foreach term [$final getBTerms] {
  if {$physical || [$term getSigType] ni {POWER GROUND}} {
    lappend expected "[check::plain [$term getName]] [$term getIoType]"
  }
}
set found [lmap term [$block getBTerms] { string cat [check::plain [$term getName]] " " [$term getIoType] }]
check::compare ports $expected $found

# instances and their masters
set final_insts {}
foreach inst [$final getInsts] {
  if {$physical || [signal_master [$inst getMaster]]} {
    dict set final_insts [check::plain [$inst getName]] $inst
  }
}
set expected [lmap {name inst} $final_insts { string cat $name " " [[$inst getMaster] getName] }]
set found [lmap inst [$block getInsts] { string cat [check::plain [$inst getName]] " " [[$inst getMaster] getName] }]
check::compare instances $expected $found

# every pin on the same net as in the final database, supply pins in the physical netlist
set pins 0
set differ 0
set first ""
foreach inst [$block getInsts] {
  set name [check::plain [$inst getName]]
  if {![dict exists $final_insts $name]} {
    continue
  }
  set other [dict get $final_insts $name]
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {!$physical && [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    set twin [$other findITerm [$mterm getName]]
    set want [expr {$twin eq "NULL" ? "no pin" : [net_key [$twin getNet]]}]
    set got [net_key [$term getNet]]
    if {$want ne $got} {
      if {!$differ} {
        set first "$name/[$mterm getName] on $got, in the database on $want"
      }
      incr differ
    }
  }
}
if {$differ} {
  check::fault "$differ pins on other nets than in the database, first $first"
}
check::finish "[llength [$block getInsts]] instances, [llength [$block getBTerms]] ports and $pins pins as in [file tail $::env(VIEWS_DB)]"
