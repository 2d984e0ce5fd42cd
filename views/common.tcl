namespace eval check {
  variable name $::env(VIEWS_CHECK)
  variable faults {}
}

proc check::line {text} {
  puts $text
}

# A fault is listed and the check goes on; finish then fails with the first of them.
proc check::fault {text} {
  variable faults
  lappend faults $text
  puts "FAULT $text"
}

# A check that cannot go on fails at once.
proc check::fail {reason} {
  variable name
  puts "$name FAIL $reason"
  exit 1
}

proc check::finish {summary} {
  variable name
  variable faults
  if {[llength $faults]} {
    fail "[llength $faults] faults, first: [lindex $faults 0]"
  }
  puts "$name PASS $summary"
  exit 0
}

proc check::need {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  if {[file size $path] == 0} {
    fail "$path is empty"
  }
}

# Names read back from a netlist keep the escapes of an escaped identifier, so names are
# compared without backslashes.
proc check::plain {name} {
  return [string map {\\ {}} $name]
}

proc check::compare {what expected found} {
  set seen {}
  foreach item $found {
    dict set seen $item 1
  }
  set missing {}
  foreach item $expected {
    if {![dict exists $seen $item]} {
      lappend missing $item
    }
    dict unset seen $item
  }
  if {[llength $missing]} {
    fault "$what: [llength $missing] missing, first [lindex $missing 0]"
  }
  if {[dict size $seen]} {
    fault "$what: [dict size $seen] not expected, first [lindex [dict keys $seen] 0]"
  }
}
