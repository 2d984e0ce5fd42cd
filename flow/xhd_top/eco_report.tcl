# Reading a detailed router's violation report (detailed_route -output_drc), for the ECO's
# routing passes (eco_route.tcl). Every violation must give its box; a line that names a box
# in another form, or a count of boxes unequal to the count of violations, stops the run.
# tests/flow/eco_report_test.tcl runs it on a good and two bad reports.
# the nets named in the violations of a router report
# and their boxes ({level x0 y0 x1 y1} in database units; a cut layer's level lies half
# way between its metals)
proc eco_report_nets {file_name dbu} {
  set names {}
  set boxes {}
  set count 0
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "*srcs:*" $line]} {
      foreach word [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $word 4 end]
      }
    } elseif {[string match "*bbox =*" $line]} {
      if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (M|V)([0-9]+)} \
              $line -> x0 y0 x1 y1 kind number]} {
        utl::error FLW 98 "eco_route: unparsed line in $file_name: $line"
      }
      set level [expr {$kind eq "M" ? $number : $number + 0.5}]
      lappend boxes [list $level [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                       [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  close $file
  if {[llength $boxes] != $count} {
    utl::error FLW 99 "eco_route: $count violations but [llength $boxes] boxes in $file_name"
  }
  return [list $count [lsort -unique $names] $boxes]
}

