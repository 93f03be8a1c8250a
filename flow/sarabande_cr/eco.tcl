source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED TOP
# The ECO works on the base variant's final database and the flow's own
# extraction of it. The SDC is read again once the parasitics are in, so
# that its port budgets count from the routed tree's mean arrival, and the
# SPEF after it once more, since loads set after a SPEF are timed wrongly.
#
# The flow's cells that are not to be used stay barred here too, or repair
# picks the weakest buffers (HB1xp67) for long wires (270 of them in the
# first ECO of run sarabande_cr-2, with setup at -820 ps after routing).
set base [file join [file dirname $::env(RESULTS_DIR)] base]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(TOP_DIR)/eco_common.tcl
source $::env(TOP_DIR)/clock_taps.tcl
eco_summary 6_eco before

# EDITS
# The fillers go first, so that new cells find room, and global routing
# starts to track the nets that the edits touch. Every cell's master and
# place are kept, to tell new, resized and moved cells afterwards.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
eco_snapshot_pins $block
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK SINKS WITH SLOW EDGES
# A leaf net whose sinks lie far from its driver has wire-limited edges at
# the far clock pins (up to 193 ps at every corner in run sarabande_cr-1), so
# a larger driver would not help. The net's sinks are split into local
# groups, and each group away from the driver gets a copy of the driver
# beside it, fed from the driver's own inputs, so that every sink keeps the
# same number of stages from the root. A buffer in front of a group instead
# added a stage, and 43.5 ps of clock delay to two port registers, in run
# sarabande_cr-2.
set slow_slew 55.0
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $slow_slew} {
    set net [get_nets -of_objects $pin]
    dict set clock_nets [get_full_name $net] $net
  }
}
puts "eco: [dict size $clock_nets] clock nets reach a sink with an edge over $slow_slew ps"

# Splits the sinks across their wider side until each group spans at most
# span database units in x plus y.
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $span] [split_sinks [lrange $sorted $half end] $span]]
}

proc group_distance {group x y} {
  set sum 0.0
  foreach sink $group {
    set sum [expr {$sum + abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
  }
  return [expr {$sum / [llength $group]}]
}

set touched [dict create]
set clone_count 0
dict for {name net} $clock_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver_iterm {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_iterm $iterm
    }
  }
  if {$driver_iterm eq "" || [llength [$db_net getBTerms]] > 0} {
    puts "eco: $name has no cell driver of its own, left as it is"
    continue
  }
  set driver [$driver_iterm getInst]
  set sinks {}
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_sinks $sinks [expr {20 * $dbu}]]
  # The group nearest the driver stays on it, unless that group too lies
  # more than 20 um away: then every group gets a copy and the driver goes.
  # Left on its driver 80 um away in the middle channel, such a group broke
  # the 60 ps clock-pin limit at TT on 3 pins in run sarabande_cr-4.
  lassign [$driver getLocation] driver_x driver_y
  set groups [lsort -command [list apply {{x y a b} {
    set da [group_distance $a $x $y]
    set db [group_distance $b $x $y]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $driver_x $driver_y] $groups]
  # A buffer of the frame (root, trunk, branch, tap) always stays, since the
  # balance below finds the taps by name.
  set keep_driver [expr {[top_frame [$driver getName]]
    || [group_distance [lindex $groups 0] $driver_x $driver_y] <= 20 * $dbu}]
  set copied [expr {$keep_driver ? [lrange $groups 1 end] : $groups}]
  set rule [$db_net getNonDefaultRule]
  foreach group $copied {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set clone [odb::dbInst_create $block [$driver getMaster] eco_clock_clone_$clone_count]
    set clone_net [odb::dbNet_create $block eco_clock_clone_${clone_count}_net]
    incr clone_count
    $clone_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $clone_net setNonDefaultRule $rule
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    [$clone findITerm [[$driver_iterm getMTerm] getName]] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
    $clone setPlacementStatus PLACED
    dict set touched [$clone_net getName] 1
  }
  dict set touched [$db_net getName] 1
  puts "eco: $name, [llength $sinks] sinks in [llength $groups] groups, [llength $copied] copies of [$driver getName] ([[$driver getMaster] getName])[expr {$keep_driver ? {} : {, driver removed}}]"
  if {!$keep_driver} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $db_net
  }
}

# PARASITICS FOR REPAIR
# Every net gets a placement estimate, and the SPEF then replaces it on the
# routed nets, so that the resizer estimates each net it changes or adds
# from placement. Without the estimate a new net has no wire at all
# (EST-0027, wire load models, of which the kit has none). A split net keeps
# the SPEF of its whole routed wire, which overstates its load.
estimate_parasitics -placement
eco_read_spef $block $base/6_final.spef 6_eco

# CLOCK BALANCE ON THE ROUTED WIRES
# clock_balance.tcl delays the taps to one arrival at placement, with every
# clock net estimated on M6. Routed, the long tap nets came out faster than
# that estimate: flat across the hierarchy at SS the slices' registers were
# clocked from 452.9 ps and the south strip's from 442.2 ps, 25 to 35 ps
# before their balanced arrival, while the groups beside the trunk kept
# theirs (latest 561.9 ps), 119.7 ps of flat skew in the base variant of run
# sarabande_cr-4. Each tap is balanced again here on the routed parasitics,
# with the procedures of the tree stage (clock_taps.tcl).
top_read_slice_insertion $::env(TOP_SLICE_LIB_SLOW) $::env(TOP_SLICE_LIB_FAST) $::env(TOP_SDC)
set taps [top_taps $block]

# The target is the latest plain group as routed. An advanced group that
# arrives later than the target less its advance keeps its arrival: taking the
# target from it (run sarabande_cr-4: clktap_gate_0, 545.3 ps against 525 ps
# at the tree) delayed every plain group, so the channel registers launched
# into the slices later and flat setup lost up to 45 ps.
set means [dict create]
set target 0.0
set target_tap ""
dict for {name entry} $taps {
  dict set means $name [top_mean_arrival [lindex $entry 1]]
  puts [format "eco: %-18s routed mean %6.1f ps, advance %4.1f ps" $name [dict get $means $name] [top_tap_advance $name]]
  if {[top_tap_advance $name] == 0.0 && [dict get $means $name] > $target} {
    set target [dict get $means $name]
    set target_tap $name
  }
}
if {$target_tap eq ""} {
  error "eco: no plain clock group found for the routed balance"
}
# A delay cell's input pin takes the tap's place in the routed net's SPEF
# (eco_read_spef): read as extracted, the section holds the tap's pin only,
# and in run sarabande_cr-6 the six cells put in front of clktap_gate_3
# counted 49 ps here and gave 100.5 ps at sign-off, 52.37 ps of port skew.
set refresh "estimate_parasitics -placement
eco_read_spef \$block {$base/6_final.spef} 6_eco"
lassign [top_balance_taps $block $taps $means $target 8 eco_ $refresh] means added balance_touched
foreach name [dict keys $balance_touched] {
  dict set touched $name 1
}
dict for {name mean} $means {
  set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  puts [format "eco: %-18s %5d sinks, %d delay cells added, mean %6.1f ps, advance %4.1f ps" $name \
    [llength [lindex [dict get $taps $name] 1]] $count $mean [top_tap_advance $name]]
}
puts [format "eco: clock balance on the routed wires, slice insertion %.1f ps, target %.1f ps (%s)" \
  $::top_slice_insertion $target $target_tap]

# The flow repaired on global routing's estimate; here the routed
# parasitics show what that left. A new net is judged by its placement
# estimate, which the routed wire can exceed, so the margins are 20%.
# The setup margin is 10 ps: an output met by 5 ps here read -1.3 ps at
# sign-off in run sarabande_cr-4.
# Buffer removal stays off in every ECO round: removing a buffer merges its
# two nets, and the global router then joins their routes, which on the
# routed database need not reach the removed buffer's pins. In run
# sarabande_cr-10 the first such move stopped this round with GRT-0703 (in
# GlobalRouter::connectRouting, called from the net merge of
# rsz::UnbufferMove). A removed buffer would also leave both nets to be
# routed again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -setup_margin 0
eco_summary 6_eco repaired

# LEGALIZATION: only new and resized cells move (eco_common.tcl)
eco_legalize $block $before

# ROUTING
# Every net on a new, resized or moved cell loses its wire and is routed
# again, the split clock nets with them. The router of the base variant
# ended with a few shorts at slice pins, where it dropped a via into the
# slice's obstruction; those nets are routed again too.
eco_reroute $block $before $touched [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt] \
  "the base route" 6_eco

# RESULTS
# The database is written last, because the stage takes it as the sign that
# the ECO ran to its end.
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
