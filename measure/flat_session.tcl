source [file join [file dirname [info script]] session.tcl]
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_SESSION_DIR)
set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}
file mkdir $out
need_inputs {MEASURE_TOP_NETLIST MEASURE_ENGINE_NETLIST MEASURE_TOP_SPEF MEASURE_ENGINE_SPEF MEASURE_SDC}

# libraries and netlists
suppress_msg 1212
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MEASURE_TOP_NETLIST)
read_verilog $::env(MEASURE_ENGINE_NETLIST)
if {![link_design xhd_top]} {
  fail "xhd_top did not link"
}
foreach engine $engines {
  set inst [get_cells -quiet $engine]
  if {[llength $inst] != 1 || [get_property $inst is_hierarchical] != 1} {
    fail "$engine is not linked to the engine netlist"
  }
}

# parasitics
# The engine SPEF is read once for each instance. A missing or short file leaves nets
# unannotated, which the annotation check turns into a failure.
read_parasitics $::env(MEASURE_TOP_SPEF)
foreach engine $engines {
  read_parasitics $::env(MEASURE_ENGINE_SPEF) -path $engine
}
check_annotation

# clock tree present
# Before the tree the port net drives every register of the top, and each engine's clk
# net every register of its engine. Clocks then stay ideal for the slack figures.
set root_loads [clock_loads clk]
set tree [expr {$root_loads <= 64}]
foreach engine $engines {
  if {[clock_loads $engine/clk $engine/] > 64} {
    set tree 0
  }
}
# Flat, the engines' own trees are in the design, so no engine latency is taken off their
# clock pins.
unset -nocomplain ::env(ENGINE_CLOCK_LATENCY)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built $tree
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# clock arrivals at every sink, in func mode
# Register clock pins and the SRAM clock pins, without clock gates. Arrivals are taken
# with propagated clocks even before the tree, so that the clock scripts can run on a
# placed design. They then report the missing tree. A sink that neither clock reaches is
# listed, and fails the clock scripts.
proc arrival {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# SRAM groups by instance name: the four banks of each window channel, the staging
# memory of the input buffer and the two symbol tables.
proc sink_group {name cell} {
  if {![regexp {^(u_engine[0-9])/(.*)$} $name -> partition inner]} {
    return [list top flop top]
  }
  if {![string match fakeram* $cell]} {
    return [list $partition flop $partition]
  }
  set inner [string map {\\ {}} $inner]
  if {[regexp {^u_copy_unit/g_channel\[([0-3])\]\.u_channel/g_bank\[[0-3]\]\.u_bank/u_ram/} $inner -> channel]} {
    return [list $partition sram channel$channel]
  }
  if {[string match u_input_buffer/u_ring/u_ram/* $inner]} {
    return [list $partition sram staging]
  }
  if {[regexp {^u_table_builder/u_table[01]/u_ram/} $inner]} {
    return [list $partition sram tables]
  }
  return [list $partition sram unknown]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {![string match ICG* $cell]} {
    dict set sinks [get_full_name $pin] [list $pin $cell]
  }
}
foreach inst [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -quiet [get_full_name $inst]/clk]
  if {[llength $pin] == 1} {
    dict set sinks [get_full_name $pin] [list $pin [get_property $inst ref_name]]
  }
}

if {$mode eq "func"} {
  sta::worst_slack_cmd max
  set file [open $out/sinks.tsv w]
  puts $file "tree\t$tree\troot_loads\t$root_loads"
  dict for {name entry} $sinks {
    lassign $entry pin cell
    set late [arrival $pin clk max]
    if {$late eq ""} {
      if {[arrival $pin hclk max] eq ""} {
        puts $file "unclocked\t$name"
      }
      continue
    }
    set early [arrival $pin clk min]
    lassign [sink_group $name $cell] partition kind group
    puts $file [format "sink\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $partition $kind $group $late $early]
  }

  # engine clock pin arrival, taken at the first cells behind the pin
  foreach engine $engines {
    set late ""
    set early ""
    foreach pin [leaf_pins [get_nets $engine/clk]] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
          || ![string match $engine/* [get_full_name $pin]]} {
        continue
      }
      set time [arrival $pin clk max]
      if {$time ne "" && ($late eq "" || $time < $late)} {
        set late $time
        set early [arrival $pin clk min]
      }
    }
    if {$late eq ""} {
      fail "no clk arrival behind $engine/clk"
    }
    puts $file [format "port\t%s/clk\t%s\tport\t%s\t%.2f\t%.2f" $engine $engine $engine $late $early]
  }
  close $file
}

# slack with the clocks as the tree leaves them
if {!$tree} {
  unset_propagated_clock [all_clocks]
}
set file [open $out/slack.tsv w]
puts $file "tree\t$tree"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  puts $file [format "%s\tworst\t%.2f\ttotal\t%.2f\tfailing\t%d" $check $worst $total $failing]

  # worst paths across the engine boundary
  set boundary [get_pins -quiet [lmap engine $engines { string cat $engine /* }]]
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    puts $file [format "%s_crossing\t%.2f\t%s\t%s" $check [expr {[$end slack] * 1e12}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {[llength $ends]} {
    report_checks -path_delay $side -through $boundary -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/${check}_crossing.rpt
  }
}
close $file

# worst slack through each engine pin, against the engine's timing view
if {$mode eq "func"} {
  write_engine_pins $out/pins.tsv $engines
}
puts "MEASURE DONE $mode $corner tree $tree"
