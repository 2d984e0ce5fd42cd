source [file join [file dirname [info script]] common.tcl]
set key xhd_top_clock_insertion
measure::start [info script] $key
set insertion_limit 600.0
set skew_limit 100.0

# Late arrivals at SS in the func mode, from the clk port to every flop and SRAM clock
# pin of both levels. Skew is the spread of those arrivals over the whole domain.
set path $::env(MEASURE_FLAT_DIR)/func-SS/sinks.tsv
set arrivals [measure::read_sinks $key $path]
measure::check_sinks $key $path $arrivals
measure::line "inputs $::env(MEASURE_INPUTS)"

set late {}
set latest ""
set earliest ""
foreach sink [dict get $arrivals sinks] {
  lassign $sink name partition kind group arrival
  lappend late $arrival
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $name $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $name $arrival]
  }
}
lassign [measure::spread $late] low mean high skew
measure::line [format "sinks %d" [llength $late]]
measure::line [format "insertion_max_ps %.1f at %s" $high [lindex $latest 0]]
measure::line [format "insertion_min_ps %.1f at %s" $low [lindex $earliest 0]]
measure::line [format "insertion_mean_ps %.1f" $mean]
measure::line [format "skew_ps %.1f" $skew]

# the same spread at FF, reported beside the SS figures
set fast_path $::env(MEASURE_FLAT_DIR)/func-FF/sinks.tsv
set fast [measure::read_sinks $key $fast_path]
measure::check_sinks $key $fast_path $fast
set fast_late {}
foreach sink [dict get $fast sinks] {
  lappend fast_late [lindex $sink 4]
}
lassign [measure::spread $fast_late] fast_low fast_mean fast_high fast_skew
measure::line [format "FF insertion_max_ps %.1f insertion_min_ps %.1f skew_ps %.1f" $fast_high $fast_low $fast_skew]

if {![dict get $arrivals tree]} {
  measure::fail $key [format "no clock tree in the inputs (clk drives %d pins directly), insertion %.0f ps and skew %.0f ps are of the bare net" \
    [dict get $arrivals root_loads] $high $skew]
}
if {$high > $insertion_limit} {
  measure::miss $key [format "flat insertion %.1f ps at %s, above %.0f ps" $high [lindex $latest 0] $insertion_limit]
}
if {$skew > $skew_limit} {
  measure::miss xhd_top_clock_skew [format "flat skew %.1f ps (%.1f to %.1f ps), above %.0f ps" $skew $low $high $skew_limit]
}
measure::finish [format "insertion %.1f ps (at most %.0f), skew %.1f ps (at most %.0f), at FF %.1f and %.1f ps" \
  $high $insertion_limit $skew $skew_limit $fast_high $fast_skew]
