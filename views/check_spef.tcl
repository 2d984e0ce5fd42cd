source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. measure annotation.tcl]
set level $::env(VIEWS_LEVEL)
set path $::env(VIEWS_SPEF)
check::need $path
check::need $::env(VIEWS_NETLIST)

# header
set file [open $path]
set header {}
while {[llength $header] < 20 && [gets $file line] >= 0} {
  lappend header $line
}
close $file
if {![string match {\*SPEF*} [lindex $header 0]]} {
  check::fail "$path does not start with *SPEF"
}
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} [join $header \n] -> design] || $design ne $level} {
  check::fail "$path does not name $level in its *DESIGN line"
}

# the logical netlist view, with every driver that has loads annotated
suppress_msg 1212
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
if {![link_design $level]} {
  check::fail "$::env(VIEWS_NETLIST) does not link"
}
sta::redirect_string_begin
set status [catch {read_spef $path} message]
set report [sta::redirect_string_end]
if {$status} {
  check::fail "$path cannot be read: $message"
}
set unknown [regexp -all -line {not found} $report]
if {$unknown} {
  check::fault "$unknown names in $path are not in the netlist, first: [lindex [regexp -inline -line {.*not found.*} $report] 0]"
}
if {[catch {unannotated_drivers} found]} {
  check::fail $found
}
lassign $found listed unannotated
if {[llength $unannotated]} {
  check::fault "drivers with loads have no parasitics ($listed drivers unannotated), first [lindex $unannotated 0]"
}
set nets [llength [get_nets -hierarchical *]]
check::finish "$nets nets of the netlist read with the parasitics of [file tail $path]"
