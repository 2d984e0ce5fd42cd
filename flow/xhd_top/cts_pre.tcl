source $::env(XHD_ROOT)/flow/scripts/top_clock_tree.tcl

# The tree builder balances badly across the L: it puts the clock gates and engines on a
# macro tree of its own and delays the registers behind long chains to match. The clock
# is therefore carried through the strips by buffer chains built here, and the tree
# builder only makes the small local trees at their ends (clock_balance.tcl then evens
# out the arrivals).
set block [ord::get_db_block]
set die [$block getDieArea]
set geometry [top_clock_geometry]
# Trunk, gate and pad buffers are SLVT like the engine's tree. With LVT, the top's arrivals
# fell from SS to FF by 53% and the engines' by 38%, which left 137 ps of skew at FF with SS
# balanced (top-route-2). SLVT is otherwise in DONT_USE_CELLS, and the local trees stay LVT.
set trunk_cell BUFx12f_ASAP7_75t_SL
# a database placed before SLVT was in the library list
if {[[ord::get_db] findMaster $trunk_cell] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set spacing 110.0
set arm_cell BUFx12f_ASAP7_75t_SL
set trunk_spacing 110.0
set bin_width 60.0
set copy_minimum 4
# The skid gates are enabled from in_valid, so copies away from the pins missed setup.
set copy_skip {*skid*}
set cts_nets {}

foreach clock {clk hclk} {
  set clock_net [$block findNet $clock]

  # gate copies
  # A gate whose registers spread over several bins gets a copy with the same enable in
  # each other bin that holds some of them, so that no gate's tree spans bins. Every gate's
  # enable comes from registers of its own unit, so it has most of a cycle to reach them.
  set copies 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![top_is_clock_gate $gate]} {
      continue
    }
    if {[string match $copy_skip [$gate getName]]} {
      continue
    }
    set home [top_clock_bin $geometry [top_box_centre [$gate getBBox]] $bin_width]
    set groups {}
    foreach register [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$register getIoType] eq "INPUT"} {
        dict lappend groups [top_clock_bin $geometry [top_box_centre [[$register getInst] getBBox]] $bin_width] $register
      }
    }
    dict for {key members} $groups {
      if {$key eq $home || [llength $members] < $copy_minimum} {
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$key]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [top_clock_net [$gate getName]_${key}_clock]
      [$copy findITerm GCLK] connect $copy_net
      foreach register $members {
        $register disconnect
        $register connect $copy_net
      }
      top_place_at $copy [top_centre $members]
      incr copies
    }
  }
  utl::info FLW 58 "cts_pre: $copies clock gate copies on $clock"
  lassign [top_box_centre [[$block findBTerm $clock] getBBox]] port_x port_y
  set root_point [list [expr {min($port_x, [dict get $geometry corner_x] - 2.0)}] \
    [expr {min($port_y, [dict get $geometry corner_y] - 2.0)}]]

  # root and register chains
  # clock_registers_CLOCK drives the chains of the registers. clock_balance.tcl puts
  # delay stages in front of it where the registers are early against the engines.
  set sinks [$clock_net getITerms]
  foreach iterm $sinks {
    $iterm disconnect
  }
  set root_net [top_clock_net ${clock}_root]
  top_clock_buffer clock_root_$clock $trunk_cell $root_point $clock_net $root_net
  set register_net [top_clock_net ${clock}_registers]
  top_clock_buffer clock_registers_$clock $trunk_cell $root_point $root_net $register_net

  # clock gates
  # Each gate drives its registers through a strong buffer beside it, because the gate
  # itself is an x1 cell.
  set gates 0
  foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![top_is_clock_gate $gate]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set output [top_clock_net [$gate getName]_out]
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $output
    top_clock_buffer [$gate getName]_buffer $trunk_cell [top_box_centre [$gate getBBox]] $output $net
    incr gates
  }

  # engine trunks
  # One chain of strong buffers runs from the root along each strip direction to its
  # farthest engine, and every engine on that direction branches off the stage nearest its
  # tap through a buffer beside its clock pin, so all six pins see the same cell and wire.
  # Separate chains from the root loaded it with seven far branches and brought the tips
  # to about 300 ps.
  set engines 0
  set directions {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> index
    lassign [top_box_centre [$iterm getBBox]] pin_x pin_y
    if {[[$inst getBBox] xMin] == [$die xMin]} {
      set tap [list [expr {[dict get $geometry arm_right] + 1.0}] [expr {$pin_y + 5.0}]]
    } else {
      set tap [list $pin_x [expr {[dict get $geometry arm_top] + 1.0}]]
    }
    set path [top_strip_path $geometry $root_point $tap]
    if {[lindex $tap 1] >= [dict get $geometry corner_y]} {
      set direction up
    } elseif {[lindex $tap 0] < [lindex $root_point 0]} {
      set direction left
    } else {
      set direction right
    }
    dict lappend directions $direction [list $iterm $index $tap [top_path_length $path]]
    incr engines
  }
  dict for {direction members} $directions {
    set farthest [lindex [lsort -real -index 3 $members] end]
    set path [top_strip_path $geometry $root_point [lindex $farthest 2]]
    set length [lindex $farthest 3]
    set count [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set stages {}
    set net $root_net
    set number 0
    foreach point [top_points_along $path $count] {
      incr number
      set output [top_clock_net ${clock}_trunk_${direction}_$number]
      top_clock_buffer clock_trunk_${direction}_$number $arm_cell $point $net $output
      lappend stages [list [expr {$length * $number / $count}] $output]
      set net $output
    }
    foreach member $members {
      lassign $member iterm index tap distance
      set best [lindex $stages 0]
      foreach stage $stages {
        if {abs([lindex $stage 0] - $distance) < abs([lindex $best 0] - $distance)} {
          set best $stage
        }
      }
      set end [top_clock_net ${clock}_engine$index]
      top_clock_buffer clock_trunk_engine$index $trunk_cell $tap [lindex $best 1] $end
      $iterm connect $end
    }
  }
  if {$clock eq "clk" && $engines != 6} {
    utl::error FLW 51 "cts_pre: found $engines engines on clk, expected 6"
  }

  # register bins
  # The registers and clock gates are binned every bin_width um along each strip, and
  # each bin gets its own chain to a tap at its centre. The tree builder then clocks the
  # bin's registers from the tap, and each clock gate's registers from the gate.
  set bins {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend bins [top_clock_bin $geometry [top_box_centre [$inst getBBox]] $bin_width] $iterm
  }
  dict for {key members} $bins {
    set centre [top_centre $members]
    set path [top_strip_path $geometry $root_point $centre]
    set end [top_clock_chain clock_${clock}_$key ${clock}_$key $path $register_net $trunk_cell $spacing]
    set tap_net ""
    foreach iterm $members {
      set inst [$iterm getInst]
      if {[top_is_clock_gate $inst]} {
        $iterm connect $end
        lappend cts_nets [[[[$block findInst [$inst getName]_buffer] findITerm Y] getNet] getName]
        continue
      }
      if {$tap_net eq ""} {
        set tap_net [top_clock_net ${clock}_tap_$key]
        top_clock_buffer clock_tap_${clock}_$key $trunk_cell $centre $end $tap_net
        lappend cts_nets [$tap_net getName]
      }
      $iterm connect $tap_net
    }
  }
  utl::info FLW 53 "cts_pre: $clock has [llength $sinks] sinks, $gates of them clock gates, in [dict size $bins] bins and $engines engines"
}

# local trees only
set ::env(CTS_ARGS) [list -sink_clustering_enable -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -clk_nets [join $cts_nets]]

# The platform estimates clock wires at 51 ohm/um. Clock nets route on M4 and above, so
# they are estimated at M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5
