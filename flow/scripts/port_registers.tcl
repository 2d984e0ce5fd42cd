# Ports registered beside their pins: each input port reaches few register or clock-gate
# pins through a shallow cone and no buffer tree, and each output is driven by a register
# through a shallow cone. The limits are those of the specification's port rule.
# usage: source, then port_registers <block> <exempt ports> ; returns a list of misses
set port_register_limit 8
set port_depth_limit 6
set port_buffer_limit 2

proc port_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]
}

proc port_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc port_signal {iterm} {
  set type [[$iterm getMTerm] getSigType]
  return [expr {$type ni {POWER GROUND}}]
}

# forward cone of one input port: register pins reached, deepest level, most buffers on a path
proc port_fanout {net} {
  set registers {}
  set depth 0
  set buffers 0
  set frontier [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level chain
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![port_signal $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[port_sequential $master]} {
          lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
          set depth [expr {max($depth, $level)}]
          set buffers [expr {max($buffers, $chain)}]
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set step [expr {$chain + [port_buffer $master]}]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] [expr {$level + 1}] $step]
          }
        }
      }
    }
    set frontier $next
    if {[dict size $seen] > 5000} {
      break
    }
  }
  return [list $registers $depth $buffers]
}

# backward cone of one output port: registers and ports that drive it
proc port_fanin {net} {
  set sources {}
  set ports {}
  set depth 0
  set frontier [list [list $net 0]]
  set seen [dict create]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend ports [regsub {\[.*$} [$bterm getName] {}]
          set depth [expr {max($depth, $level)}]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[port_sequential [$inst getMaster]]} {
          lappend sources [$inst getName]
          set depth [expr {max($depth, $level)}]
          continue
        }
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [port_signal $in] && [$in getNet] ne "NULL"} {
            lappend next [list [$in getNet] [expr {$level + 1}]]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $sources [lsort -unique $ports] $depth]
}

proc port_registers {block exempt} {
  global port_register_limit port_depth_limit port_buffer_limit
  set misses {}
  set checked 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
      continue
    }
    set base [regsub {\[.*$} $name {}]
    if {$base in $exempt} {
      continue
    }
    incr checked
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [port_fanout $net] registers depth buffers
      set count [llength $registers]
      if {$count == 0 || $count > $port_register_limit || $depth > $port_depth_limit || $buffers > $port_buffer_limit} {
        lappend misses [format "%s in: %d register pins, %d cells deep, %d buffers (%s)" \
          $name $count $depth $buffers [lrange $registers 0 2]]
      }
    } else {
      lassign [port_fanin $net] sources ports depth
      set through {}
      foreach port $ports {
        if {$port ni $exempt} {
          lappend through $port
        }
      }
      if {![llength $sources] || [llength $through] || $depth > $port_depth_limit} {
        lappend misses [format "%s out: driven from %d registers, %d cells deep, from ports {%s} (%s)" \
          $name [llength $sources] $depth $through [lrange $sources 0 2]]
      }
    }
  }
  return [list $checked $misses]
}
