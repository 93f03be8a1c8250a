# TREE LEVELS
# The tree builder sizes every level with its characterization buffer
# (BUFx24), although a leaf drives about 17 clock pins within a few um.
# Leaves are the builder's buffers that drive only sinks, and branches those
# that drive only leaves or kept buffers. Buffers named in
# CLOCK_SIZING_KEEP (macro buffers, branch roots) keep their size.
proc clock_sizing_kept {inst} {
  foreach pattern $::env(CLOCK_SIZING_KEEP) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_sizing_is_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}

proc clock_sizing_loads {inst} {
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc clock_sizing_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [clock_sizing_is_buffer $inst] && ![clock_sizing_kept $inst]} {
    lappend candidates $inst
  }
}

set leaves {}
foreach inst $candidates {
  set loads [clock_sizing_loads $inst]
  set sinks_only [expr {[llength $loads] > 0}]
  foreach load $loads {
    if {[clock_sizing_is_buffer $load] || [[$load getMaster] isBlock]} {
      set sinks_only 0
    }
  }
  if {$sinks_only} {
    lappend leaves $inst
  }
}

set branches {}
foreach inst $candidates {
  set loads [clock_sizing_loads $inst]
  if {[llength $loads] == 0 || [lsearch -exact $leaves $inst] >= 0} continue
  set only_leaves 1
  foreach load $loads {
    if {[lsearch -exact $leaves $load] < 0 && !([clock_sizing_is_buffer $load] && [clock_sizing_kept $load])} {
      set only_leaves 0
    }
  }
  if {$only_leaves} {
    lappend branches $inst
  }
}

# RESIZE
estimate_parasitics -placement
set before 0.0
foreach inst $leaves {
  set before [expr {max($before, [clock_sizing_slew $inst])}]
}

proc clock_sizing_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_sizing: no master $name"
  }
  return $master
}

set leaf_master [clock_sizing_master $::env(CLOCK_LEAF_BUFFER)]
set branch_master [clock_sizing_master $::env(CLOCK_BRANCH_BUFFER)]
foreach inst $leaves {
  $inst swapMaster $leaf_master
}
foreach inst $branches {
  $inst swapMaster $branch_master
}

# SLEW GUARD
# A leaf whose worst clock pin slew at the slow corner exceeds
# CLOCK_LEAF_MAX_SLEW goes up one size in CLOCK_LEAF_UPSIZE until it meets it.
estimate_parasitics -placement
set upsized 0
foreach inst $leaves {
  foreach name $::env(CLOCK_LEAF_UPSIZE) {
    if {[clock_sizing_slew $inst] <= $::env(CLOCK_LEAF_MAX_SLEW)} break
    $inst swapMaster [clock_sizing_master $name]
    estimate_parasitics -placement
    incr upsized
  }
}
set worst 0.0
foreach inst $leaves {
  set worst [expr {max($worst, [clock_sizing_slew $inst])}]
}
puts [format "clock_sizing: %d leaves to %s, %d branches to %s, %d upsizing steps; worst clock pin slew %.1f ps, %.1f ps before" \
  [llength $leaves] $::env(CLOCK_LEAF_BUFFER) [llength $branches] $::env(CLOCK_BRANCH_BUFFER) $upsized $worst $before]
