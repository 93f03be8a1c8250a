# The flow sources this file inside a procedure
global block
source $::env(TOP_DIR)/clock_taps.tcl

set block [ord::get_db_block]
top_read_slice_insertion $::env(TOP_SLICE_LIB_SLOW) $::env(TOP_SLICE_LIB_FAST) $::env(TOP_SDC)

# TAPS
set taps [top_taps $block]
dict for {name entry} $taps {
  set drivers [lindex $entry 0]
  if {[llength $drivers] > 1} {
    puts "clock_balance: $name has [llength $drivers] drivers: [lmap d $drivers {$d getName}]"
  }
}

# DELAY LINES
# Each tap gets delay cells in front of it until its group is within half a
# cell of the target less its advance; the target is the latest group's mean
# plus its advance.
estimate_parasitics -placement
set means [dict create]
set target 0.0
dict for {name entry} $taps {
  dict set means $name [top_mean_arrival [lindex $entry 1]]
  puts [format "clock_balance: %-18s %5d sinks, tap input %6.1f ps, mean %6.1f ps" $name [llength [lindex $entry 1]] \
    [get_property [get_pins "$name/A"] arrival_max_rise] [dict get $means $name]]
  set target [expr {max($target, [dict get $means $name] + [top_tap_advance $name])}]
}
lassign [top_balance_taps $block $taps $means $target $::env(TOP_CLOCK_DELAY_MAX) "" {estimate_parasitics -placement}] \
  means added

dict for {name entry} $taps {
  set sinks [lindex $entry 1]
  set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  lassign [top_arrival_range $sinks] low high
  puts [format "clock_balance: %-18s %5d sinks, %2d delay cells, slow mean %6.1f ps, %6.1f to %6.1f, fast mean %6.1f ps" \
    $name [llength $sinks] $count [top_mean_arrival $sinks] $low $high [top_mean_arrival $sinks arrival_min_rise]]
}
lassign $::top_slice_insertion_range slice_min slice_max late_derate
puts [format "clock_balance: slice insertion %.1f ps (%.1f to %.1f, derated by %.2f), target %.1f ps" \
  $::top_slice_insertion $slice_min $slice_max $late_derate $target]
