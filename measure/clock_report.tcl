source [file join [file dirname [info script]] common.tcl]
set key xhd_top_clock_budgets
measure::start [info script] $key
set trunk_limit 280.0
set engine_limit 300.0
set engine_skew_limit 40.0
set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}
set sram_groups {channel0 channel1 channel2 channel3 tables staging}

measure::line "inputs $::env(MEASURE_INPUTS)"
set published [measure::read_latency $key $::env(MEASURE_LATENCY)]
set latency_limit 25.0
set trees {}
foreach corner {SS FF} {
  set path $::env(MEASURE_FLAT_DIR)/func-$corner/sinks.tsv
  set arrivals [measure::read_sinks $key $path]
  measure::check_sinks $key $path $arrivals
  lappend trees [dict get $arrivals tree]

  set groups {}
  foreach sink [dict get $arrivals sinks] {
    lassign $sink name partition kind group arrival
    dict lappend groups $partition $arrival
    if {$kind eq "sram"} {
      dict lappend groups $partition/$group $arrival
    } elseif {$partition ne "top"} {
      dict lappend groups $partition/flops $arrival
    }
  }
  set pin_arrival {}
  foreach port [dict get $arrivals ports] {
    dict set pin_arrival [lindex $port 1] [lindex $port 4]
  }

  # late arrival from the clk port, ps
  measure::line ""
  measure::line "$corner late clock arrival from the clk port (ps)"
  measure::line [format "%-24s %6s %8s %8s %8s %8s %8s %8s" group sinks min mean max skew pin ahead]
  set domain [lmap sink [dict get $arrivals sinks] { lindex $sink 4 }]
  measure::line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" domain [llength $domain] {*}[measure::spread $domain]]
  foreach partition [concat top $engines] {
    set members [list $partition]
    if {$partition ne "top"} {
      lappend members $partition/flops {*}[lmap group $sram_groups { string cat $partition / $group }]
    }
    foreach member $members {
      if {![dict exists $groups $member]} {
        measure::fail $key "$path has no clock sinks in $member"
      }
      lassign [measure::spread [dict get $groups $member]] low mean high skew
      set pin ""
      set ahead ""
      if {$partition ne "top"} {
        set pin [format %.1f [dict get $pin_arrival $partition]]
        if {[lindex [split $member /] 1] in $sram_groups} {
          lassign [measure::spread [dict get $groups $partition/flops]] -> flop_mean
          set ahead [format %.1f [expr {$flop_mean - $mean}]]
        }
      }
      measure::line [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s" $member [llength [dict get $groups $member]] \
        $low $mean $high $skew $pin $ahead]

      # budgets at SS
      if {$corner ne "SS" || $partition eq "top" || $member ne $partition} {
        continue
      }
      set trunk [dict get $pin_arrival $partition]
      foreach {budget figure} [list trunk $trunk inside [expr {$high - $trunk}] skew $skew] {
        if {![info exists worst($budget)] || $figure > [lindex $worst($budget) 0]} {
          set worst($budget) [list $figure $partition]
        }
      }
    }
  }

  # published latency against the flat port-to-sink mean of each engine's flops
  if {[dict get $arrivals tree] && [dict exists $published $corner]} {
    set inside [measure::port_to_sink $arrivals]
    measure::line ""
    measure::line "$corner published latency against the flat port-to-sink arrival of the engine's flops (ps)"
    measure::line [format "%-24s %8s %8s %8s %9s %10s %8s" engine min mean max published difference within]
    foreach engine $engines {
      lassign [measure::spread [dict get $inside $engine]] low mean high
      set difference [expr {$mean - [dict get $published $corner]}]
      measure::line [format "%-24s %8.1f %8.1f %8.1f %9.1f %+10.1f %8s" $engine $low $mean $high \
        [dict get $published $corner] $difference [expr {abs($difference) <= $latency_limit ? "yes" : "no"}]]
    }
  }
}
foreach {budget limit miss_key text} [list \
    trunk $trunk_limit xhd_top_clock_trunk "clk pin of %s at %.1f ps from the root, above %.0f ps" \
    inside $engine_limit xhd_engine_clock_insertion "port to sink in %s %.1f ps, above %.0f ps" \
    skew $engine_skew_limit xhd_engine_clock_skew "skew in %s %.1f ps with its SRAM pins, above %.0f ps"] {
  lassign $worst($budget) figure partition
  measure::line [format "SS worst_%s_ps %.1f in %s (at most %.0f)" $budget $figure $partition $limit]
  if {$figure > $limit} {
    measure::miss $miss_key [format $text $partition $figure $limit]
  }
}
measure::line ""
measure::line "pin is the arrival at the engine's clk pin, ahead is how far an SRAM group's mean arrival is ahead of its engine's flops"
measure::line "within is the published latency's limit of $latency_limit ps, which engine_latency holds the design to"

if {0 in $trees} {
  measure::fail $key "no clock tree in the inputs, the figures above are of the bare clock net"
}
measure::finish "clock report at SS and FF, budgets at SS: trunk $trunk_limit ps, engine $engine_limit ps, engine skew $engine_skew_limit ps"
