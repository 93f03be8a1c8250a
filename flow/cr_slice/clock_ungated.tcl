set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(CR_UNGATED_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "clock_ungated: no master $::env(CR_UNGATED_DELAY_CELL)"
}
set root [$block findInst clkbuf_ungated]
if {$root eq "NULL"} {
  error "clock_ungated: no clkbuf_ungated (pre_cts.tcl)"
}

# DELAY LINE
# The ungated registers talk to the gated ones and to the context store both
# ways, so their branch is delayed to the mean arrival of the gated registers.
# Delay cells go in front of the branch root, beside the clock pin, one at a
# time until the next would overshoot by more than it closes.
proc cr_mean_arrival {group} {
  lassign [cr_arrival_stats [dict get [cr_clock_sinks] $group] arrival_max_rise] count min mean max
  return $mean
}

estimate_parasitics -placement
set target [cr_mean_arrival gated]
set count 0
while {$count < $::env(CR_UNGATED_DELAY_MAX)} {
  set gap [expr {$target - [cr_mean_arrival ungated]}]
  if {$count > 0 && $gap < $step / 2.0} break
  if {$count == 0 && $gap <= 0} break

  set input [$root findITerm A]
  set upstream [$input getNet]
  set cell [odb::dbInst_create $block $delay_master "clkbuf_ungated_delay_$count"]
  set net [odb::dbNet_create $block "clk_dsp_ungated_delay_$count"]
  $net setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $upstream
  [$cell findITerm Y] connect $net
  $input connect $net
  lassign [$root getLocation] root_x root_y
  $cell setLocation [expr {$root_x + ($count + 1) * [$delay_master getWidth]}] $root_y
  $cell setPlacementStatus PLACED
  estimate_parasitics -placement

  set step [expr {$gap - ($target - [cr_mean_arrival ungated])}]
  incr count
}
puts [format "clock_ungated: %d delay cells, gated mean %.1f ps, ungated mean %.1f ps" \
  $count $target [cr_mean_arrival ungated]]
global_connect
