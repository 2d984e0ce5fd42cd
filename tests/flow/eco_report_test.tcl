# The router-report reader of the top's ECO routing (flow/xhd_top/eco_report.tcl), on a good
# report and on two bad ones, each of which must stop it. Run: openroad -exit -no_init THIS
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/xhd_top/eco_report.tcl
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] eco_report_test.[pid]]
file mkdir $work
set failures 0

proc write_report {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc expect {label want got} {
  global failures
  if {$want eq $got} {
    puts "pass  $label"
  } else {
    puts "FAIL  $label: expected $want, got $got"
    incr failures
  }
}

set good "violation type: Short
\tsrcs: net:_07757_ net:net16005
\tbbox = (340.8700, 239.9760) - (340.9070, 239.9940) on Layer M2
violation type: Lef58CutSpacingTable
\tsrcs: net:out_data\[18\] net:net9461
\tbbox = (259.1460, 273.7680) - (259.1640, 273.7920) on Layer V3
"
write_report $work/good.rpt $good
set result [eco_report_nets $work/good.rpt 1000]
lassign $result count names boxes
expect "good report: count" 2 $count
expect "good report: nets" {_07757_ net16005 net9461 {out_data[18]}} $names
expect "good report: boxes" {{2 340870 239976 340907 239994} {3.5 259146 273768 259164 273792}} $boxes

# a box in a form the reader does not know
write_report $work/unparsed.rpt [string map {"on Layer M2" "on layer metal2"} $good]
set stopped [catch {eco_report_nets $work/unparsed.rpt 1000} message]
expect "unparsed box line stops the reader" 1 $stopped
expect "unparsed box line: message" 1 [string match "*FLW-0098*" $message]

# a violation without its box
write_report $work/short.rpt [join [lrange [split $good \n] 0 4] \n]
set stopped [catch {eco_report_nets $work/short.rpt 1000} message]
expect "violation without a box stops the reader" 1 $stopped
expect "violation without a box: message" 1 [string match "*FLW-0099*" $message]

file delete -force $work
if {$failures} {
  puts "eco_report_test: $failures failures"
  exit 1
}
puts "eco_report_test: all passed"
