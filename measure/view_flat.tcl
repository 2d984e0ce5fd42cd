source [file join [file dirname [info script]] common.tcl]
set key xhd_engine_view_flat
measure::start [info script] $key
set flat $::env(MEASURE_FLAT_DIR)
set view $::env(MEASURE_VIEW_DIR)
set checks {SS setup SS hold FF hold}

# The view's pins are lumped capacitances and its checks tables over a few data and clk
# edges, so even a view that carries every known term can read a picosecond or two above
# flat at some input pins. 2 ps allows for that and is a quarter of the 8 ps hold
# uncertainty.
set tolerance 2.0

# rst_n reaches only the engine's reset synchronizer, which the engine's constraints bound
# by one period without clock latency and with no hold check. Its view arc is that bound,
# not a model of the flat path, so it is left out.
set asynchronous {rst_n}

# Per-pin slacks of one session: {check engine port} -> {direction slack}. Any other
# line fails the check.
proc read_pins {key path} {
  measure::need_session $key $path
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set pins {}
  set number 0
  foreach line $lines {
    incr number
    if {![regexp {^pin\t(setup|hold)\t(u_engine[0-5])\t(\S+)\t(input|output)\t(\S+)$} $line -> check engine port direction slack]
        || ($slack ne "none" && ![string is double -strict $slack])} {
      measure::fail $key "$path line $number is not understood: $line"
    }
    dict set pins [list $check $engine $port] [list $direction $slack]
  }
  return $pins
}

proc flat_tree {key path} {
  measure::need_session $key $path
  set file [open $path]
  set first [gets $file]
  close $file
  if {![regexp {^tree\t([01])$} $first -> tree]} {
    measure::fail $key "$path does not start with the tree line"
  }
  return $tree
}

measure::line "inputs $::env(MEASURE_INPUTS), engine views in $::env(MEASURE_ENGINE_VIEWS)"
set summary {}
foreach {corner check} $checks {
  if {![flat_tree $key $flat/func-$corner/slack.tsv]} {
    measure::fail $key "no clock tree in the flat inputs, so clocks were ideal"
  }
  set flat_pins [read_pins $key $flat/func-$corner/pins.tsv]
  set view_pins [read_pins $key $view/$corner/pins.tsv]

  # pairs by engine and pin
  set pairs {}
  set unmodelled {}
  set view_only 0
  dict for {name entry} $flat_pins {
    lassign $name pin_check engine port
    if {$pin_check ne $check || $port in $asynchronous} {
      continue
    }
    lassign $entry direction flat_slack
    set view_slack none
    if {[dict exists $view_pins $name]} {
      set view_slack [lindex [dict get $view_pins $name] 1]
    }
    if {$flat_slack eq "none"} {
      incr view_only [expr {$view_slack ne "none"}]
    } elseif {$view_slack eq "none"} {
      lappend unmodelled "$engine/$port"
    } else {
      lappend pairs [list $engine/$port $direction $view_slack $flat_slack [expr {$view_slack - $flat_slack}]]
    }
  }
  if {![llength $pairs]} {
    measure::fail $key "no engine pin of $corner $check is timed in both the view and the flat session"
  }

  # worst pins flat, then the most optimistic
  set by_flat [lsort -real -index 3 $pairs]
  set by_difference [lsort -real -decreasing -index 4 $pairs]
  foreach pair [lrange $by_flat 0 4] {
    lassign $pair pin direction view_slack flat_slack difference
    measure::line [format "%s %s worst %s %s view_ps %.1f flat_ps %.1f view_minus_flat_ps %+.1f" \
      $corner $check $direction $pin $view_slack $flat_slack $difference]
  }
  foreach pair [lrange $by_difference 0 4] {
    lassign $pair pin direction view_slack flat_slack difference
    measure::line [format "%s %s optimistic %s %s view_ps %.1f flat_ps %.1f view_minus_flat_ps %+.1f" \
      $corner $check $direction $pin $view_slack $flat_slack $difference]
  }
  set optimistic {}
  foreach pair $pairs {
    if {[lindex $pair 4] > $tolerance} {
      lappend optimistic $pair
    }
  }
  foreach direction {input output} {
    set differences [lmap pair [lsearch -all -inline -index 1 $pairs $direction] { lindex $pair 4 }]
    if {[llength $differences]} {
      lassign [measure::spread $differences] low mean high
      measure::line [format "%s %s %s pins %d view_minus_flat_ps min %+.1f mean %+.1f max %+.1f" \
        $corner $check $direction [llength $differences] $low $mean $high]
    }
  }
  measure::line [format "%s %s compared %d optimistic %d unmodelled %d view_only %d" \
    $corner $check [llength $pairs] [llength $optimistic] [llength $unmodelled] $view_only]

  set worst [lindex $by_difference 0]
  lappend summary [format "%s %s %+.1f ps at %s" $corner $check [lindex $worst 4] [lindex $worst 0]]
  set name [string tolower "xhd_engine_view_${corner}_$check"]
  if {[llength $optimistic]} {
    measure::miss $name [format "view %s at %s more optimistic than flat by %.1f ps at %s, %d of %d pins over %.1f ps" \
      $check $corner [lindex $worst 4] [lindex $worst 0] [llength $optimistic] [llength $pairs] $tolerance]
  }
  if {[llength $unmodelled]} {
    measure::miss $name [format "view has no %s arc at %d pins timed flat at %s, first %s" \
      $check [llength $unmodelled] $corner [lindex $unmodelled 0]]
  }
}
measure::finish "view against flat, largest view minus flat [join $summary {, }]"
