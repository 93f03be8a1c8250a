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

# CLOCK SINKS WITH SLOW EDGES OR FAR FROM THEIR DRIVER
# Far sink groups get copies of their leaf driver (clock_copies.tcl): an edge
# over 55 ps at the slow corner, or a register more than 55 um from its
# driver, marks a net.
source $::env(TOP_DIR)/clock_copies.tcl
set clock_nets [far_clock_nets $block 55.0 [expr {55 * $dbu}] eco]
set touched [copy_clock_drivers $block $clock_nets eco_clock_clone eco]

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
