# CLOCK TAPS
# Procedures that the tree stage (clock_balance.tcl) and the first ECO round
# (eco.tcl) share: the frame of the tree, each tap's drivers and sinks, the
# slice's insertion, the groups' advances, and the delay lines in front of
# the taps. The flow sources its hooks inside a procedure, so every variable
# that these procedures share is global (::).

# The root, trunk, branch, slice and tap buffers that pre_cts.tcl places,
# known by their names
proc top_frame {name} {
  return [regexp {^(clkroot|clktrunk_[0-9]+|clkbranch_[0-9]+|clkslices_[0-9]+|clktap_[a-z]+_[0-9]+)$} $name]
}

# SINKS OF A TAP
# The tree below a tap is walked through buffers, inverters and clock gates
# to the register and slice clock pins.
proc top_tap_sinks {tap} {
  set sinks {}
  set frontier [list [[$tap findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# DRIVERS OF A TAP
# The tree builder may copy a tap while it builds the tap's tree (driver
# cloning), and hangs the copy on the tap's input net beside it, with part of
# the tap's sinks. Such a copy must get the tap's delay line, or its sinks are
# clocked a whole delay line early (run sarabande_cr-2: 262 ps of flat skew
# from one register). The drivers of a tap are therefore found by query: the
# tap, and every buffer on its input net that is not part of the frame,
# reaches no frame buffer downstream (a wire repeater on a branch reaches
# taps) and is the tap's own copy.
proc top_reaches_frame {inst} {
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[top_frame [$load getName]]} {
            return 1
          }
          if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# A branch net feeds several taps, so a copy on it belongs to the tap whose
# name it carries (the tree builder names its copies clone_N_TAP), or else
# to the nearest tap. Counted for every tap on the net, the copy of
# clktap_west_0 went behind clktap_south_0's shorter delay line and was
# clocked 97.6 ps early (run sarabande_cr-11).
proc top_copy_owner {copy taps} {
  set name [$copy getName]
  foreach tap $taps {
    if {[string match "*[$tap getName]" $name]} {
      return $tap
    }
  }
  lassign [$copy getLocation] x y
  set owner {}
  set best {}
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set owner $tap
    }
  }
  return $owner
}

proc top_tap_drivers {tap} {
  set drivers [list $tap]
  set net [[$tap findITerm A] getNet]
  set net_taps {}
  set copies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[top_frame [$inst getName]]} {
      if {[string match clktap_* [$inst getName]]} {
        lappend net_taps $inst
      }
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [top_reaches_frame $inst]} continue
    lappend copies $inst
  }
  foreach copy $copies {
    if {[top_copy_owner $copy $net_taps] eq $tap} {
      lappend drivers $copy
    }
  }
  return $drivers
}

# Every tap of the frame: a dict of tap name to {drivers sinks}
proc top_taps {block} {
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[string match clktap_* [$inst getName]] && [top_frame [$inst getName]]} {
      set drivers [top_tap_drivers $inst]
      set sinks {}
      foreach driver $drivers {
        lappend sinks {*}[top_tap_sinks $driver]
      }
      dict set taps [$inst getName] [list $drivers $sinks]
    }
  }
  return $taps
}

# ADVANCES
# The registers behind the strip clock gates capture the block's inputs,
# whose minimum delay is zero at the mean arrival, and the slices' registers
# sit about 50 ps later than the top's at FF for the same arrival at SS.
# Both are clocked ahead of the rest, so that hold needs no long buffer chains.
# The south strip's registers capture the slices' outputs straight from the
# slices' output registers. Balanced to the rest, they missed hold at FF by
# up to 18.7 ps on 269 endpoints once routed (run sarabande_cr-1), while
# setup had 161 ps to spare at SS; they are clocked ahead as well.
proc top_tap_advance {name} {
  switch -glob $name {
    clktap_gate_* { return $::env(TOP_CLOCK_INPUT_ADVANCE) }
    clktap_slice_* { return $::env(TOP_CLOCK_SLICE_ADVANCE) }
    clktap_south_* { return $::env(TOP_CLOCK_OUTPUT_ADVANCE) }
    default { return 0.0 }
  }
}

# SLICE INSERTION
# A slice's registers are clocked between the min and max clock tree paths
# of its view after its pin, so its pin counts with the middle of them. The
# top's arrivals carry the SDC's timing derates, and the slice's clock tree
# paths do not. Without them the slices sat about 10 ps later flat than
# balanced (run sarabande_cr-3: 191.5 ps from the model, 205 ps flat behind
# the pin of u_slice_0 at SS). Sets ::top_slice_insertion (slow view, late
# derate) and ::top_slice_insertion_fast (fast view, early derate).
proc top_read_slice_insertion {slow_lib fast_lib sdc} {
  set sdc_text [read [open $sdc]]
  if {![regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $sdc_text -> late] ||
      ![regexp {set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)} $sdc_text -> early]} {
    error "clock taps: no cell delay derates in $sdc"
  }
  foreach {lib derate var} [list $slow_lib $late ::top_slice_insertion $fast_lib $early ::top_slice_insertion_fast] {
    set lib_text [read [open $lib]]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> low] ||
        ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> high]} {
      error "clock taps: no clock tree paths in $lib"
    }
    set $var [expr {($low + $high) / 2.0 * $derate}]
    set ${var}_range [list $low $high $derate]
  }
}

proc top_mean_arrival {sinks {property arrival_max_rise}} {
  set sum 0.0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $property]
    if {[[$inst getMaster] isBlock]} {
      set value [expr {$value + ($property eq "arrival_max_rise" ? $::top_slice_insertion : $::top_slice_insertion_fast)}]
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $sinks]}]
}

proc top_arrival_range {sinks} {
  set values {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[[$inst getMaster] isBlock]} {
      set value [expr {$value + $::top_slice_insertion}]
    }
    lappend values $value
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# DELAY LINES
# Each tap gets a delay cell in front of it and its copies per round, until
# its group's mean is within half a cell of the target less its advance. The
# target is fixed before the first cell, so that no group can raise it.
# taps: tap name to {drivers sinks}; means: tap name to mean arrival.
# prefix names the cells (a net may not share its cell's name, which Yosys
# refuses in the netlist); refresh is a command that renews the parasitics.
# Returns {means added touched}: the last means, the cells added per tap and
# the nets whose pins changed.
proc top_balance_taps {block taps means target max_rounds prefix refresh} {
  set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
  set added [dict create]
  set steps [dict create]
  set touched [dict create]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set changed 0
    dict for {name mean} $means {
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 15.0}]
      if {$target - [top_tap_advance $name] - $mean < $step / 2.0} continue
      set tap [$block findInst $name]
      set upstream [[$tap findITerm A] getNet]
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      set cell [odb::dbInst_create $block $delay_master ${prefix}${name}_delay_$count]
      set net [odb::dbNet_create $block ${prefix}${name}_delay_${count}_net]
      $net setSigType CLOCK
      [$cell findITerm A] connect $upstream
      [$cell findITerm Y] connect $net
      # Every driver of the tap moves behind the new cell
      foreach driver [lindex [dict get $taps $name] 0] {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
      }
      dict set touched [$upstream getName] 1
      dict set touched [$net getName] 1
      lassign [$tap getLocation] x y
      $cell setLocation [expr {$x - ($count + 1) * [$delay_master getWidth]}] $y
      $cell setPlacementStatus PLACED
      dict set added $name [expr {$count + 1}]
      incr changed
    }
    if {$changed == 0} break
    uplevel #0 $refresh
    dict for {name entry} $taps {
      set mean [top_mean_arrival [lindex $entry 1]]
      if {$mean > [dict get $means $name] + 1.0} {
        dict set steps $name [expr {$mean - [dict get $means $name]}]
      }
      dict set means $name $mean
    }
  }
  return [list $means $added $touched]
}
