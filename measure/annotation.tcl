proc leaf_pins {net} {
  set pins {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] || [$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Drivers with loads that have no parasitics: the count that the annotation report gives
# and the first ten names. Unread inputs and unused SRAM outputs drive nothing and have
# no parasitics, so they are left out. Any other driver without parasitics is a fault of
# the inputs.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> listed]} {
    error "the parasitic annotation report was not understood"
  }
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && $net ne "NULL" && [llength [leaf_pins $net]] > 1} {
      lappend unannotated $name
      if {[llength $unannotated] == 10} {
        break
      }
    }
  }
  return [list $listed $unannotated]
}
