# The flow sources this file inside a procedure
global block slice_insertion slice_insertion_fast top_clock_frame

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]

# SLICE INSERTION
# A slice's registers are clocked between the min and max clock tree paths
# of its slow view after its pin, so its pin counts with the middle of them.
set lib_text [read [open $::env(TOP_SLICE_LIB_SLOW)]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_max]} {
  error "clock_balance: no clock tree paths in $::env(TOP_SLICE_LIB_SLOW)"
}
set slice_insertion [expr {($slice_min + $slice_max) / 2.0}]
set lib_text [read [open $::env(TOP_SLICE_LIB_FAST)]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> fast_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> fast_max]} {
  error "clock_balance: no clock tree paths in $::env(TOP_SLICE_LIB_FAST)"
}
set slice_insertion_fast [expr {($fast_min + $fast_max) / 2.0}]
# The top's arrivals carry the SDC's timing derates, and the slice's clock
# tree paths do not. Without them the slices sat about 10 ps later flat
# than balanced (run sarabande_cr-3: 191.5 ps from the model, 205 ps flat
# behind the pin of u_slice_0 at SS).
set sdc_text [read [open $::env(TOP_SDC)]]
if {![regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $sdc_text -> late_derate] ||
    ![regexp {set_timing_derate\s+-early\s+-cell_delay\s+([0-9.]+)} $sdc_text -> early_derate]} {
  error "clock_balance: no cell delay derates in $::env(TOP_SDC)"
}
set slice_insertion [expr {$slice_insertion * $late_derate}]
set slice_insertion_fast [expr {$slice_insertion_fast * $early_derate}]

# SINKS OF EACH TAP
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

proc top_mean_arrival {sinks {property arrival_max_rise}} {
  global slice_insertion slice_insertion_fast
  set sum 0.0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $property]
    if {[[$inst getMaster] isBlock]} {
      set value [expr {$value + ($property eq "arrival_max_rise" ? $slice_insertion : $slice_insertion_fast)}]
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $sinks]}]
}

# DRIVERS OF EACH TAP
# The tree builder may copy a tap while it builds the tap's tree (driver
# cloning), and hangs the copy on the tap's input net beside it, with part of
# the tap's sinks. Such a copy must get the tap's delay line, or its sinks are
# clocked a whole delay line early (run sarabande_cr-2: 262 ps of flat skew
# from one register). The drivers of a tap are therefore found by query: the
# tap, and every buffer on its input net that is not one of the root, trunk,
# branch and tap buffers of pre_cts.tcl (top_clock_frame) and that reaches
# no such buffer downstream (a wire repeater on a branch reaches taps).
proc top_reaches_tap {inst} {
  global top_clock_frame
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[dict exists $top_clock_frame [$load getName]]} {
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

proc top_tap_drivers {tap} {
  global top_clock_frame
  set drivers [list $tap]
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $tap || [dict exists $top_clock_frame [$inst getName]]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [top_reaches_tap $inst]} continue
    lappend drivers $inst
  }
  return $drivers
}

set taps {}
set tap_drivers {}
foreach inst [$block getInsts] {
  if {[dict exists $top_clock_frame [$inst getName]] && [string match clktap_* [$inst getName]]} {
    set drivers [top_tap_drivers $inst]
    dict set tap_drivers [$inst getName] $drivers
    set sinks {}
    foreach driver $drivers {
      lappend sinks {*}[top_tap_sinks $driver]
    }
    dict set taps [$inst getName] $sinks
    if {[llength $drivers] > 1} {
      puts "clock_balance: [$inst getName] has [llength $drivers] drivers: [lmap d $drivers {$d getName}]"
    }
  }
}

# DELAY LINES
# Each tap gets delay cells in front of it, a cell per round, until the next
# cell would overshoot the latest group by more than it closes. The target is
# fixed before the first cell, so that no group can raise it.
proc top_tap_input_arrival {name} {
  global block
  set tap [$block findInst $name]
  return [get_property [get_pins "$name/A"] arrival_max_rise]
}

estimate_parasitics -placement
set means [dict create]
dict for {name sinks} $taps {
  dict set means $name [top_mean_arrival $sinks]
  puts [format "clock_balance: %-18s %5d sinks, tap input %6.1f ps, mean %6.1f ps" $name [llength $sinks] \
    [top_tap_input_arrival $name] [dict get $means $name]]
}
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
set target 0.0
dict for {name mean} $means {
  set target [expr {max($target, $mean + [top_tap_advance $name])}]
}
set added [dict create]
set steps [dict create]
for {set round 0} {$round < $::env(TOP_CLOCK_DELAY_MAX)} {incr round} {
  set changed 0
  dict for {name mean} $means {
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 15.0}]
    if {$target - [top_tap_advance $name] - $mean < $step / 2.0} continue
    set tap [$block findInst $name]
    set upstream [[$tap findITerm A] getNet]
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set cell [odb::dbInst_create $block $delay_master ${name}_delay_$count]
    # A net may not share its cell's name, which Yosys refuses in the netlist
    set net [odb::dbNet_create $block ${name}_delay_${count}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $upstream
    [$cell findITerm Y] connect $net
    # Every driver of the tap moves behind the new cell
    foreach driver [dict get $tap_drivers $name] {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
    }
    lassign [$tap getLocation] x y
    $cell setLocation [expr {$x - ($count + 1) * [$delay_master getWidth]}] $y
    $cell setPlacementStatus PLACED
    dict set added $name [expr {$count + 1}]
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  dict for {name sinks} $taps {
    set mean [top_mean_arrival $sinks]
    if {$mean > [dict get $means $name] + 1.0} {
      dict set steps $name [expr {$mean - [dict get $means $name]}]
    }
    dict set means $name $mean
  }
}

proc top_arrival_range {sinks} {
  global slice_insertion
  set values {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[[$inst getMaster] isBlock]} {
      set value [expr {$value + $slice_insertion}]
    }
    lappend values $value
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

dict for {name sinks} $taps {
  set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  lassign [top_arrival_range $sinks] low high
  puts [format "clock_balance: %-18s %5d sinks, %2d delay cells, slow mean %6.1f ps, %6.1f to %6.1f, fast mean %6.1f ps" \
    $name [llength $sinks] $count [top_mean_arrival $sinks] $low $high [top_mean_arrival $sinks arrival_min_rise]]
}
puts [format "clock_balance: slice insertion %.1f ps (%.1f to %.1f, derated by %.2f), target %.1f ps" $slice_insertion $slice_min $slice_max $late_derate $target]
