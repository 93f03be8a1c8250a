set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(CR_MACRO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "clock_macros: no master $::env(CR_MACRO_CLOCK_BUFFER)"
}

# BRANCH NETS
# A branch net drives leaf buffers of the register tree. A macro buffer on a
# branch net is one more leaf, so the macro is clocked with the registers.
set gate_net [[$::cr_clock_gate findITerm GCLK] getNet]
set branches {}
set frontier [list $gate_net]
set seen {}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cr_is_tree_buffer $inst]} {
        incr buffers
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      } else {
        incr sinks
      }
    }
    if {$buffers > 0 && $sinks == 0} {
      lappend branches $net
    }
  }
  set frontier $next
}

proc cr_net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# A branch net qualifies when every buffer it drives feeds only sinks, so
# that it sits exactly one level above the registers.
set leaf_parents {}
foreach net $branches {
  set ok 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out eq "NULL"} continue
    foreach load [$out getITerms] {
      if {[$load isInputSignal] && [cr_is_tree_buffer [$load getInst]]} {
        set ok 0
      }
    }
  }
  if {$ok} {
    lappend leaf_parents $net
  }
}
if {[llength $leaf_parents] == 0} {
  error "clock_macros: the tree under [$gate_net getName] has no net one level above the leaves"
}

# HANG THE MACROS
# One buffer for each macro, outside its halo beside the clock pins, driven
# from the nearest net one level above the leaves.
set by_macro {}
foreach item $::cr_macro_clock_pins {
  lassign $item name pin
  dict lappend by_macro $name $pin
}
set count 0
dict for {name pins} $by_macro {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {round(3.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }

  set best ""
  set best_distance 0
  foreach net $leaf_parents {
    lassign [cr_net_driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clk_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation $x [expr {$pin_y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock_macros: %s (%s) on %s from %s, %.1f um away" [$buffer getName] [join $pins ", "] \
    $name [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect
