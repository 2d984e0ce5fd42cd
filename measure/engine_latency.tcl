source [file join [file dirname [info script]] common.tcl]
set key xhd_engine_published_latency
measure::start [info script] $key
set limit 25.0
set engines {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}

set published_path $::env(MEASURE_LATENCY)
set published [measure::read_latency $key $published_path]
measure::line "published $published_path"
measure::line "inputs $::env(MEASURE_INPUTS)"

# Corners without a published figure are reported only.
set worst ""
set off 0
foreach corner {SS FF} {
  set path $::env(MEASURE_FLAT_DIR)/func-$corner/sinks.tsv
  set arrivals [measure::read_sinks $key $path]
  measure::check_sinks $key $path $arrivals
  if {![dict get $arrivals tree]} {
    measure::fail $key "no clock tree in the inputs ($path), so the engine has no latency to compare"
  }
  set inside [measure::port_to_sink $arrivals]
  foreach engine $engines {
    lassign [measure::spread [dict get $inside $engine]] low mean high
    set text [format "%s %s port_to_sink_ps min %.1f mean %.1f max %.1f" $corner $engine $low $mean $high]
    if {[dict exists $published $corner]} {
      set difference [expr {$mean - [dict get $published $corner]}]
      append text [format " published %.1f difference %+.1f" [dict get $published $corner] $difference]
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference $corner $engine]
      }
      if {abs($difference) > $limit} {
        incr off
      }
    }
    measure::line $text
  }
}
if {$off} {
  lassign $worst difference corner engine
  measure::miss $key [format "%d engine corners off, worst %s at %s: flat port-to-sink mean %+.1f ps from the published figure (at most %.0f)" \
    $off $engine $corner $difference $limit]
}
measure::finish [format "published latency off by %+.1f ps at worst (%s %s, at most %.0f)" {*}$worst $limit]
