set here [file dirname [file normalize [info script]]]
set out $::env(MEASURE_SELFTEST)
set engine_source $::env(MEASURE_SELFTEST_ENGINE_DB)
set top_source $::env(MEASURE_SELFTEST_TOP_DB)
set openroad {timeout 1800 openroad -exit -no_init -no_splash -threads 1}
set sta {timeout 1800 sta -no_init -no_splash -exit}
file delete -force $out
file mkdir $out/flat/func-SS $out/flat/func-FF $out/flat/shift-SS $out/flat/shift-FF

# Runs one command with its output in a log and returns its exit status.
proc run {log environment command} {
  set saved {}
  foreach {name value} $environment {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
  }
  foreach {name value} $environment {
    set ::env($name) $value
  }
  set status [catch {exec {*}$command > $log 2>@1} message options]
  foreach {name value} $environment {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset -nocomplain ::env($name)
    }
  }
  if {!$status} {
    return 0
  }
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    return [lindex [dict get $options -errorcode] 2]
  }
  return "error: $message"
}

# Made-up clock arrivals with a tree: every group near 350 ps at SS and 250 ps at FF,
# except one engine register that arrives 400 ps late.
foreach {corner base} {SS 350.0 FF 250.0} {
  set file [open $out/flat/func-$corner/sinks.tsv w]
  puts $file "tree\t1\troot_loads\t2"
  for {set i 0} {$i < 50} {incr i} {
    puts $file [format "sink\ttop_flop_%d/CLK\ttop\tflop\ttop\t%.2f\t%.2f" $i [expr {$base + $i % 7}] [expr {0.9 * ($base + $i % 7)}]]
  }
  for {set engine 0} {$engine < 6} {incr engine} {
    set pin [expr {$base - 150.0}]
    puts $file [format "port\tu_engine%d/clk\tu_engine%d\tport\tu_engine%d\t%.2f\t%.2f" $engine $engine $engine $pin [expr {0.9 * $pin}]]
    for {set i 0} {$i < 40} {incr i} {
      set late [expr {$base + $i % 5}]
      if {$engine == 3 && $i == 0} {
        set late [expr {$base + 400.0}]
      }
      puts $file [format "sink\tu_engine%d/flop_%d/CLK\tu_engine%d\tflop\tu_engine%d\t%.2f\t%.2f" $engine $i $engine $engine $late [expr {0.9 * $late}]]
    }
    set groups {channel0 channel0 channel0 channel0 channel1 channel1 channel1 channel1 channel2 channel2 channel2 channel2
                channel3 channel3 channel3 channel3 tables tables staging}
    set index 0
    foreach group $groups {
      puts $file [format "sink\tu_engine%d/ram_%d/clk\tu_engine%d\tsram\t%s\t%.2f\t%.2f" $engine $index $engine $group [expr {$base - 8}] [expr {0.9 * ($base - 8)}]]
      incr index
    }
  }
  close $file
}

# made-up slack, with a setup miss at SS across the boundary
foreach session {func-SS func-FF shift-SS shift-FF} {
  set file [open $out/flat/$session/slack.tsv w]
  puts $file "tree\t1"
  set setup [expr {$session eq "func-SS" ? -12.5 : 40.0}]
  puts $file [format "setup\tworst\t%.2f\ttotal\t%.2f\tfailing\t%d" $setup [expr {min($setup, 0) * 3}] [expr {$setup < 0 ? 3 : 0}]]
  puts $file [format "setup_crossing\t%.2f\tu_router/word_reg/QN\tu_engine3/skid_reg/D" $setup]
  puts $file "hold\tworst\t6.00\ttotal\t0.00\tfailing\t0"
  puts $file "hold_crossing\t6.00\tu_engine1/out_reg/QN\tu_merge/first_reg/D"
  close $file
}

# made-up slack through engine pins, the view 5 ps more optimistic than flat for hold at
# one input of u_engine2 at FF, and a copy of the views with a line in no known form
file mkdir $out/view/SS $out/view/FF $out/view_garbled/SS $out/view_garbled/FF
foreach corner {SS FF} {
  set flat_file [open $out/flat/func-$corner/pins.tsv w]
  set view_file [open $out/view/$corner/pins.tsv w]
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5} {
    foreach {port direction} {in_data[0] input out_data[0] output} {
      foreach {check slack} {setup 120.0 hold 10.0} {
        set view_slack [expr {$slack - 1.0}]
        if {$corner eq "FF" && $check eq "hold" && $engine eq "u_engine2" && $direction eq "input"} {
          set view_slack [expr {$slack + 5.0}]
        }
        puts $flat_file [format "pin\t%s\t%s\t%s\t%s\t%.2f" $check $engine $port $direction $slack]
        puts $view_file [format "pin\t%s\t%s\t%s\t%s\t%.2f" $check $engine $port $direction $view_slack]
      }
    }
  }
  close $flat_file
  close $view_file
  file copy -force $out/view/$corner/pins.tsv $out/view_garbled/$corner/pins.tsv
}
set file [open $out/view_garbled/SS/pins.tsv a]
puts $file "pin\thold\tu_engine3\tin_data\[1\]\tinput\t1O.00"
close $file

# a published latency 50 ps or more short of the made-up tree, and a line in no known form
set file [open $out/latency_short.txt w]
puts $file "slow 0.100"
puts $file "fast 0.050"
close $file
set file [open $out/latency_garbled.txt w]
puts $file "slow 0.200"
puts $file "fast 0.1O0"
close $file

# edited copies of the placed databases
foreach {edit source result} [list \
    utilization $engine_source engine_few_cells.odb \
    channels $top_source top_arm_moved.odb \
    slvt $engine_source engine_all_slvt.odb \
    hold $engine_source engine_hold_heavy.odb \
    tree $top_source top_with_root.odb] {
  set status [run $out/edit_$edit.log [list MEASURE_EDIT $edit MEASURE_EDIT_SOURCE $source \
    MEASURE_EDIT_RESULT $out/$result] [concat $openroad $here/selftest_edit.tcl]]
  if {$status ne "0"} {
    puts "selftest FAIL the $edit copy was not written ($status), see $out/edit_$edit.log"
    exit 2
  }
}

# netlists of the placed design, with an engine SPEF cut after its first net
set status [run $out/prepare.log [list MEASURE_DB $engine_source MEASURE_NETLIST $out/xhd_engine.v \
  MEASURE_SPEF $out/xhd_engine.spef] [concat $openroad $here/prepare.tcl]]
set status_top [run $out/prepare_top.log [list MEASURE_DB $top_source MEASURE_NETLIST $out/xhd_top.v \
  MEASURE_SPEF $out/xhd_top.spef] [concat $openroad $here/prepare.tcl]]
if {$status ne "0" || $status_top ne "0"} {
  puts "selftest FAIL the placed netlists were not written, see $out/prepare.log"
  exit 2
}
set file [open $out/xhd_engine.spef]
set kept {}
set nets 0
while {[gets $file line] >= 0} {
  lappend kept $line
  if {[string match {\*D_NET*} $line]} {
    incr nets
  }
  if {$nets && $line eq "*END"} {
    break
  }
}
close $file
set file [open $out/one_net.spef w]
puts $file [join $kept \n]
close $file

# each script on its bad input: name, expected exit and verdict, environment, command
set base [list MEASURE_OUT $out/out MEASURE_STAGE selftest MEASURE_FLAT_DIR $out/flat \
  MEASURE_VIEW_DIR $out/view MEASURE_ENGINE_VIEWS "made-up views" \
  MEASURE_INPUTS "made-up selftest inputs" MEASURE_ENGINE_DB $engine_source MEASURE_TOP_DB $top_source \
  MEASURE_ENGINE_PRE_DB "" MEASURE_TOP_PRE_DB "" MEASURE_LATENCY $out/latency_short.txt]
set cases [list \
  flat_timing 1 MISS {} [list tclsh $here/flat_timing.tcl] \
  view_flat 1 MISS {} [list tclsh $here/view_flat.tcl] \
  view_flat 2 FAIL [list MEASURE_VIEW_DIR $out/view_garbled] [list tclsh $here/view_flat.tcl] \
  utilization 1 MISS [list MEASURE_ENGINE_DB $out/engine_few_cells.odb] [concat $openroad $here/utilization.tcl] \
  channels 1 MISS [list MEASURE_TOP_DB $out/top_arm_moved.odb] [concat $openroad $here/channels.tcl] \
  slvt_share 1 MISS [list MEASURE_ENGINE_DB $out/engine_all_slvt.odb] [concat $openroad $here/slvt_share.tcl] \
  hold_buffers 1 MISS [list MEASURE_ENGINE_DB $out/engine_hold_heavy.odb MEASURE_TOP_DB $out/top_with_root.odb \
    MEASURE_ENGINE_PRE_DB $engine_source MEASURE_TOP_PRE_DB $top_source] \
    [concat $openroad $here/hold_buffers.tcl] \
  clock_insertion 1 MISS {} [list tclsh $here/clock_insertion.tcl] \
  engine_latency 1 MISS {} [list tclsh $here/engine_latency.tcl] \
  engine_latency 2 FAIL [list MEASURE_LATENCY $out/latency_garbled.txt] [list tclsh $here/engine_latency.tcl] \
  clock_report 1 MISS {} [list tclsh $here/clock_report.tcl]]

set failures 0
set report [open $out/selftest.txt w]
foreach {name expected verdict environment command} $cases {
  set status [run $out/$name.log [concat $base $environment] $command]
  set summary "no figures"
  if {[file exists $out/out/$name.txt]} {
    set file [open $out/out/$name.txt]
    set summary [lindex [split [string trimright [read $file] \n] \n] end]
    close $file
  }
  set seen [expr {$status eq $expected && [lindex $summary 1] eq $verdict}]
  set line [format "%-5s %-16s expected exit %s %s, got exit %s: %s" [expr {$seen ? "PASS" : "FAIL"}] \
    $name $expected $verdict $status $summary]
  puts $line
  puts $report $line
  incr failures [expr {!$seen}]
}

# the flat session on the made-up SPEF
set status [run $out/session.log [list MEASURE_MODE func MEASURE_CORNER SS MEASURE_SESSION_DIR $out/session \
  MEASURE_LIBS $::env(MEASURE_LIBS) MEASURE_TOP_NETLIST $out/xhd_top.v MEASURE_ENGINE_NETLIST $out/xhd_engine.v \
  MEASURE_TOP_SPEF $out/xhd_top.spef MEASURE_ENGINE_SPEF $out/one_net.spef MEASURE_SDC $::env(MEASURE_SDC)] \
  [concat $sta $here/flat_session.tcl]]
set file [open $out/session.log]
set error [lsearch -inline [split [read $file] \n] {MEASURE ERROR*}]
close $file
set seen [expr {$status ne "0" && $error ne ""}]
set line [format "%-5s %-16s expected a failure, got exit %s: %s" [expr {$seen ? "PASS" : "FAIL"}] flat_session $status $error]
puts $line
puts $report $line
incr failures [expr {!$seen}]

close $report
if {$failures} {
  puts "selftest FAIL $failures scripts did not fail on their bad input"
  exit 1
}
puts "selftest PASS every script failed on its bad input"
