# CLOCK SINKS BY UNIT
# clk_dsp sinks are grouped by the unit that owns them. A slice clock pin is
# listed with its pin arrival, and the slice's own insertion delay comes on
# top of it.
proc top_clock_group {inst_name master} {
  if {$master eq "cr_slice"} {
    return slice
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[string match u_in_dist.g_slice* $inst_name]} {
    return north_gated
  }
  foreach unit {u_in_dist u_out_merge u_stats u_cmd_bus u_regs_dsp u_regs} {
    if {[string match $unit.* $inst_name]} {
      return $unit
    }
  }
  return other
}

proc top_clock_summary {title} {
  set block [ord::get_db_block]
  set values [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk_dsp]
    } elseif {[$master isSequential] || [string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $slow eq "INF" || $slow eq "-INF"} continue
    set group [top_clock_group [$inst getName] $master_name]
    dict lappend values $group [list $slow $fast]
  }
  puts "$title: clk_dsp and cfg_clk arrivals in ps, slow late and fast early"
  puts [format "%-12s %6s   %7s %7s %7s   %7s %7s %7s" group pins slow_min mean max fast_min mean max]
  dict for {group pairs} $values {
    set slow [lsort -real [lmap pair $pairs {lindex $pair 0}]]
    set fast [lsort -real [lmap pair $pairs {lindex $pair 1}]]
    set slow_sum 0.0
    foreach value $slow { set slow_sum [expr {$slow_sum + $value}] }
    set fast_sum 0.0
    foreach value $fast { set fast_sum [expr {$fast_sum + $value}] }
    set count [llength $slow]
    puts [format "%-12s %6d   %7.1f %7.1f %7.1f   %7.1f %7.1f %7.1f" $group $count \
      [lindex $slow 0] [expr {$slow_sum / $count}] [lindex $slow end] \
      [lindex $fast 0] [expr {$fast_sum / $count}] [lindex $fast end]]
  }
}
