source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ENGINE_CI_STAGE).odb
set block [ord::get_db_block]
set misses 0

# constraints that match nothing
# Each object query of the SDC is wrapped while it is read, so that an empty match is
# counted even where OpenSTA only warns.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command engine_ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [engine_ci_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(ENGINE_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename engine_ci_$command $command
}
puts "constraints matching nothing: [llength $unmatched]"
foreach query $unmatched {
  puts "  $query"
}
incr misses [llength $unmatched]

# unconstrained endpoints, unclocked registers, loops
set setup_report $::env(REPORTS_DIR)/engine_ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
puts "timing setup findings: [expr {$findings eq "" ? 0 : [llength [split $findings \n]]}] lines"
if {$findings ne ""} {
  puts $findings
  incr misses
}

# macros: fixed, inside the core, apart
set core [$block getCoreArea]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend macro_faults "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros], faults: [llength $macro_faults]"
foreach fault $macro_faults {
  puts "  $fault"
}
incr misses [llength $macro_faults]

# supply connections
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend open_supply "$name has no grid"
  }
}
puts "unconnected supply pins: [llength $open_supply] [lrange $open_supply 0 9]"
incr misses [llength $open_supply]

if {$misses} {
  puts "engine CI checks missed: $misses"
  exit 1
}
puts "engine CI checks passed"
