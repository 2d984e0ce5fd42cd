namespace eval measure {
  variable name ""
  variable out $::env(MEASURE_OUT)
  variable lines {}
  variable misses {}
}

# Each script's own name sets its output files. A tool that stops before finish leaves
# the line below in the pending list.
proc measure::start {script key} {
  variable name
  variable out
  set name [file rootname [file tail $script]]
  file mkdir $out
  file delete -force $out/$name.txt
  set file [open $out/$name.pending w]
  puts $file "$key $name did not finish, see build/measure/$name.log"
  close $file
}

proc measure::line {text} {
  variable lines
  lappend lines $text
  puts $text
}

proc measure::miss {key reason} {
  variable misses
  lappend misses "$key $reason"
}

proc measure::write {verdict summary} {
  variable name
  variable out
  variable lines
  variable misses
  set file [open $out/$name.txt w]
  foreach text $lines {
    puts $file $text
  }
  foreach text $misses {
    puts $file "MISS $text"
  }
  puts $file "$name $verdict $summary"
  close $file
  set file [open $out/$name.pending w]
  foreach text $misses {
    puts $file $text
  }
  close $file
  puts "$name $verdict $summary"
}

proc measure::finish {summary} {
  variable misses
  if {[llength $misses]} {
    write MISS $summary
    exit 1
  }
  write PASS $summary
  exit 0
}

# A check that cannot run fails with the reason as its pending line.
proc measure::fail {key reason} {
  variable misses
  set misses [list "$key cannot run: $reason"]
  write FAIL "cannot run: $reason"
  exit 2
}

proc measure::need {key path} {
  if {![file readable $path]} {
    fail $key "$path is missing"
  }
  if {[file size $path] == 0} {
    fail $key "$path is empty"
  }
}

# A file of a flat session, or the session's own error when it stopped without one.
proc measure::need_session {key path} {
  if {![file exists $path]} {
    set log [file join [file dirname $path] session.log]
    if {[file readable $log]} {
      set file [open $log]
      set error [lsearch -inline [split [read $file] \n] {MEASURE ERROR*}]
      close $file
      if {$error ne ""} {
        fail $key "flat session [file tail [file dirname $path]] stopped: [string range $error 14 end]"
      }
    }
  }
  need $key $path
}

proc measure::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A second database cannot be read with read_db, so every level is opened this way in
# the scripts that compare levels or stages.
proc measure::open_db {key path} {
  need $key $path
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail $key "$path cannot be read: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail $key "$path holds no design"
  }
  return [$chip getBlock]
}

# macro, tap, fill (fill and decap) or cell
proc measure::kind {master} {
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [regexp -nocase {^(FILL|DECAP)} [$master getName]]} {
    return fill
  }
  return cell
}

proc measure::area {block master} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# Clock arrivals written by the flat session: {tree 0|1 sinks {...} ports {...}}, each
# entry {name partition kind group late early} in ps. Any other line fails the check.
proc measure::read_sinks {key path} {
  need_session $key $path
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split [string trimright $text \n] \n]
  if {![regexp {^tree\t([01])\troot_loads\t([0-9]+)$} [lindex $lines 0] -> tree root_loads]} {
    fail $key "$path does not start with the tree line"
  }
  set sinks {}
  set ports {}
  set unclocked {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] == 2 && [lindex $fields 0] eq "unclocked"} {
      lappend unclocked [lindex $fields 1]
      continue
    }
    if {[llength $fields] != 7 || [lindex $fields 0] ni {sink port}
        || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
      fail $key "$path line $number is not understood: $line"
    }
    if {[lindex $fields 0] eq "sink"} {
      lappend sinks [lrange $fields 1 end]
    } else {
      lappend ports [lrange $fields 1 end]
    }
  }
  if {![llength $sinks]} {
    fail $key "$path lists no clock sinks"
  }
  return [dict create tree $tree root_loads $root_loads sinks $sinks ports $ports unclocked $unclocked]
}

# The flat design has the top's registers and, in each of the six engines, its registers
# and 19 SRAM clock pins. Fewer means a partition that the clock does not reach.
proc measure::check_sinks {key path arrivals} {
  set unclocked [dict get $arrivals unclocked]
  if {[llength $unclocked]} {
    fail $key "$path lists [llength $unclocked] registers that no clock reaches, first [lindex $unclocked 0]"
  }
  set count {}
  foreach sink [dict get $arrivals sinks] {
    lassign $sink name partition kind group
    if {$group eq "unknown"} {
      fail $key "$path has an SRAM in no group: $name"
    }
    dict incr count $partition,$kind
    if {$kind eq "sram"} {
      dict incr count $partition,$group
    }
  }
  if {![dict exists $count top,flop]} {
    fail $key "$path has no clock sinks in the top"
  }
  foreach engine {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5} {
    if {![dict exists $count $engine,flop]} {
      fail $key "$path has no clock sinks in $engine"
    }
    if {![dict exists $count $engine,sram] || [dict get $count $engine,sram] != 19} {
      fail $key "$path has [expr {[dict exists $count $engine,sram] ? [dict get $count $engine,sram] : 0}] SRAM clock pins in $engine, not 19"
    }
    foreach {group number} {channel0 4 channel1 4 channel2 4 channel3 4 tables 2 staging 1} {
      if {![dict exists $count $engine,$group] || [dict get $count $engine,$group] != $number} {
        fail $key "$path has not $number SRAM clock pins in $engine's $group"
      }
    }
  }
  if {[llength [dict get $arrivals ports]] != 6} {
    fail $key "$path has [llength [dict get $arrivals ports]] engine clock pins, not 6"
  }
}

proc measure::spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# The published latency, one line "CORNER NS" a corner, as {SS ps FF ps ...}.
proc measure::read_latency {key path} {
  need $key $path
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set published {}
  set number 0
  foreach line $lines {
    incr number
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> corner value] || ![string is double -strict $value]} {
      fail $key "$path line $number is not understood: $line"
    }
    switch -- [string tolower $corner] {
      slow - ss { set corner SS }
      typical - tt { set corner TT }
      fast - ff { set corner FF }
      default {
        fail $key "$path line $number names no known corner: $line"
      }
    }
    dict set published $corner [expr {1000.0 * $value}]
  }
  if {![dict exists $published SS]} {
    fail $key "$path gives no slow-corner latency"
  }
  return $published
}

# Each engine's port-to-sink latency over its flops, taken as the published one is: each
# arrival midway between early and late, less the arrival at the engine's clk pin. SRAM
# clock pins are left out.
proc measure::port_to_sink {arrivals} {
  set pin_arrival {}
  foreach port [dict get $arrivals ports] {
    lassign $port name partition kind group late early
    dict set pin_arrival $partition [expr {($late + $early) / 2}]
  }
  set inside {}
  foreach sink [dict get $arrivals sinks] {
    lassign $sink name partition kind group late early
    if {$partition ne "top" && $kind eq "flop"} {
      dict lappend inside $partition [expr {($late + $early) / 2 - [dict get $pin_arrival $partition]}]
    }
  }
  return $inside
}
