# CLOCK SINKS BY BRANCH
# Every clock pin of a register, the clock gate and the macros is traced back
# through the tree buffers to the clock gate or to the clk_dsp port. Macro
# pins that are not connected yet are listed as open.
proc cr_clock_root {net} {
  global cr_root_of
  set seen {}
  while {1} {
    set name [$net getName]
    if {[info exists cr_root_of($name)]} {
      set root $cr_root_of($name)
      break
    }
    lappend seen $name
    if {[$net getBTerms] ne ""} {
      set root port
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set root none
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root gate
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root none
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      set root none
      break
    }
  }
  foreach name $seen {
    set cr_root_of($name) $root
  }
  return $root
}

proc cr_clock_sinks {} {
  global cr_root_of
  array unset cr_root_of
  set block [ord::get_db_block]
  set groups [dict create gated {} ungated {} macro {} macro_open {} gate {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set pins [lmap pin {clk rclk wclk} {$inst findITerm $pin}]
    } elseif {[string match ICG* $name]} {
      dict lappend groups gate [$inst findITerm CLK]
      continue
    } elseif {[$master isSequential]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {[$master isBlock]} {
        if {$net eq "NULL"} {
          dict lappend groups macro_open $iterm
        } else {
          dict lappend groups macro $iterm
        }
        continue
      }
      if {$net eq "NULL"} continue
      switch [cr_clock_root $net] {
        gate { dict lappend groups gated $iterm }
        port { dict lappend groups ungated $iterm }
      }
    }
  }
  return $groups
}

proc cr_is_tree_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc cr_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ARRIVALS
# With both corners loaded, the late arrival of a pin is that of the slow
# corner and its early arrival that of the fast corner, derates included.
proc cr_arrival_stats {iterms property} {
  set values {}
  foreach iterm $iterms {
    set value [get_property [cr_sta_pin $iterm] $property]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend values $value
    }
  }
  if {$values eq ""} {
    return {0 0 0 0}
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc cr_clock_summary {{title "clock"}} {
  set groups [cr_clock_sinks]
  puts "$title: arrivals in ps, slow corner late and fast corner early"
  puts [format "%-10s %6s   %7s %7s %7s   %7s %7s %7s" group pins slow_min mean max fast_min mean max]
  set all_slow {}
  set all_fast {}
  foreach group {gate ungated gated macro} {
    set iterms [dict get $groups $group]
    lassign [cr_arrival_stats $iterms arrival_max_rise] count slow_min slow_mean slow_max
    lassign [cr_arrival_stats $iterms arrival_min_rise] - fast_min fast_mean fast_max
    puts [format "%-10s %6d   %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f" $group $count \
      $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max]
    if {$group ne "gate" && $count > 0} {
      lappend all_slow $slow_min $slow_max
      lappend all_fast $fast_min $fast_max
    }
  }
  if {[llength [dict get $groups macro_open]] > 0} {
    puts "$title: [llength [dict get $groups macro_open]] macro clock pins not connected"
  }
  set all_slow [lsort -real $all_slow]
  set all_fast [lsort -real $all_fast]
  puts [format "%s: insertion %.1f ps slow, %.1f ps fast; skew %.1f ps slow, %.1f ps fast" $title \
    [lindex $all_slow end] [lindex $all_fast end] \
    [expr {[lindex $all_slow end] - [lindex $all_slow 0]}] [expr {[lindex $all_fast end] - [lindex $all_fast 0]}]]
}

# DELAY CELLS IN FRONT OF A BRANCH
# Delay cells go in front of the branch root's clock input, in a row from
# the anchor cell (by default the root itself), one at a time while each
# brings the branch's mean register arrival nearer the target. The first
# cell drives the wire to the root, so the steps are not equal, and a cell
# that does not help is taken out again.
proc cr_mean_of {iterms} {
  lassign [cr_arrival_stats $iterms arrival_max_rise] count min mean max
  return $mean
}

proc cr_delay_branch {input sinks target cell_prefix net_prefix {anchor ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CR_UNGATED_DELAY_CELL)]
  if {$master eq "NULL"} {
    error "cr_delay_branch: no master $::env(CR_UNGATED_DELAY_CELL)"
  }
  if {$anchor eq ""} {
    set anchor [$input getInst]
  }
  estimate_parasitics -placement
  set gap [expr {$target - [cr_mean_of $sinks]}]
  set count 0
  while {$count < $::env(CR_UNGATED_DELAY_MAX) && $gap > 0} {
    set upstream [$input getNet]
    set cell [odb::dbInst_create $block $master "${cell_prefix}_$count"]
    set net [odb::dbNet_create $block "${net_prefix}_$count"]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $upstream
    [$cell findITerm Y] connect $net
    $input connect $net
    lassign [$anchor getLocation] anchor_x anchor_y
    $cell setLocation [expr {$anchor_x + ($count + 1) * [$master getWidth]}] $anchor_y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement

    set next [expr {$target - [cr_mean_of $sinks]}]
    if {abs($next) >= abs($gap)} {
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set gap $next
    incr count
  }
  return $count
}
