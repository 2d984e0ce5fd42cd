source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing.tcl]
set mode $::env(VIEWS_MODE)
set path $::env(VIEWS_SDC)
check::need $path
check::need $::env(VIEWS_SDC_TIMING)

# The view stands alone and holds the mode's periods and test controls.
set file [open $path]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text] || [string match */opt/signoff* $text]} {
  check::fault "$path sources another file"
}
set periods [dict create func {clk 1111 hclk 2500} shift {clk 10000 hclk 10000}]
foreach {clock period} [dict get $periods $mode] {
  if {$clock eq "hclk" && $::env(VIEWS_LEVEL) ne "xhd_top"} {
    continue
  }
  if {![regexp -line "^create_clock -name $clock -period (\[0-9.\]+) " $text -> found] || $found != $period} {
    check::fault "$clock is not created with the $mode period of $period ps"
  }
}
set held [expr {$mode eq "shift" ? 1 : 0}]
foreach port {scan_en test_mode} {
  if {![regexp -line "^set_case_analysis $held \\\[get_ports \\{$port\\}\\\]" $text]} {
    check::fault "$port is not held at $held in $mode"
  }
}

# timing with the view against timing with the committed constraints
timing_session
if {[catch {read_sdc $path} message]} {
  check::fail "$path cannot be read: $message"
}
set file [open $::env(VIEWS_SDC_TIMING)]
set expected [read $file]
close $file
set found [timing_figures]
foreach corner {slow fast} {
  foreach check {setup hold} {
    foreach figure {worst total} {
      set want [dict get $expected $corner $check $figure]
      set got [dict get $found $corner $check $figure]
      if {abs($want - $got) > 0.05} {
        check::fault "$check $figure slack at $corner $got ps with the view, $want ps with the committed constraints"
      }
    }
  }
  check::line [format "%s setup %.1f ps, hold %.1f ps" $corner [dict get $found $corner setup worst] [dict get $found $corner hold worst]]
}
if {[dict get $found unconstrained] != [dict get $expected unconstrained]} {
  check::fault "[dict get $found unconstrained] unconstrained endpoints with the view, [dict get $expected unconstrained] with the committed constraints"
}
check::finish "$mode constraints give the committed constraints' slack at slow and fast"
