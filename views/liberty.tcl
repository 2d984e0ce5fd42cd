namespace eval liberty {}

# A Liberty file as nested groups {type arguments attributes groups}. Attributes are
# {name value} pairs in file order, complex attributes with their arguments as the value.
# Anything that is not Liberty syntax stops the read with the line it was found on.
proc liberty::read {path} {
  set file [open $path]
  set text [::read $file]
  close $file
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text
  variable tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]|\n} $text]
  variable index 0
  variable line 1
  lassign [body] attributes groups
  if {[set token [peek]] ne ""} {
    error "unexpected '$token' at line $line"
  }
  if {[llength $groups] != 1 || [lindex $groups 0 0] ne "library"} {
    error "no single library group"
  }
  return [lindex $groups 0]
}

proc liberty::next {} {
  variable tokens
  variable index
  variable line
  while {$index < [llength $tokens] && [lindex $tokens $index] eq "\n"} {
    incr index
    incr line
  }
  if {$index >= [llength $tokens]} {
    return ""
  }
  set token [lindex $tokens $index]
  incr index
  return $token
}

proc liberty::peek {} {
  variable index
  variable line
  set saved [list $index $line]
  set token [next]
  lassign $saved index line
  return $token
}

proc liberty::body {} {
  variable tokens
  variable index
  variable line
  set attributes {}
  set groups {}
  while {[set name [peek]] ni {"" "\}"}} {
    next
    if {[regexp {^[(){}:;,]$} $name]} {
      error "unexpected '$name' at line $line"
    }
    set mark [next]
    if {$mark eq ":"} {
      set value {}
      while {$index < [llength $tokens] && [set token [lindex $tokens $index]] ni {";" "\n"}} {
        lappend value $token
        incr index
      }
      if {![llength $value]} {
        error "attribute $name has no value at line $line"
      }
      if {[lindex $tokens $index] eq ";"} {
        incr index
      }
      lappend attributes [list $name [string trim [join $value " "] \"]]
    } elseif {$mark eq "("} {
      set arguments {}
      while {[set token [next]] ne ")"} {
        if {$token eq "" || $token in {( \{ \} ; :}} {
          error "unclosed arguments of $name at line $line"
        }
        if {$token ne ","} {
          lappend arguments [string trim $token \"]
        }
      }
      if {[peek] eq "\{"} {
        next
        set inner [body]
        if {[next] ne "\}"} {
          error "group $name ([join $arguments ,]) is not closed"
        }
        lappend groups [list $name $arguments {*}$inner]
      } else {
        if {[peek] eq ";"} {
          next
        }
        lappend attributes [list $name $arguments]
      }
    } else {
      error "'$name' is followed by '$mark' at line $line"
    }
  }
  return [list $attributes $groups]
}

proc liberty::groups {group type} {
  return [lsearch -all -inline -index 0 [lindex $group 3] $type]
}

proc liberty::attribute {group name} {
  set found [lsearch -inline -index 0 [lindex $group 2] $name]
  return [lindex $found 1]
}

# the first value of a table in a timing group, "" when it has none
proc liberty::first_value {timing table} {
  set found [lindex [groups $timing $table] 0]
  if {$found eq ""} {
    return ""
  }
  set values [attribute $found values]
  return [lindex [split [lindex $values 0] ", "] 0]
}
