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

proc eco_summary {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/6_eco_$label.rpt
  set handle [open $::env(REPORTS_DIR)/6_eco_$label.rpt]
  puts "eco: [llength [regexp -all -inline -line {\(VIOLATED\)$} [read $handle]]] slew or capacitance violations"
  close $handle
}
eco_summary before

# EDITS
# The fillers go first, so that new cells find room, and global routing
# starts to track the nets that the edits touch. Every cell's master and
# place are kept, to tell new, resized and moved cells afterwards.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK SINKS WITH SLOW EDGES
# Some leaf nets were routed on M3 and M4 and reach sinks 50 um or more from
# their driver. Their edges at the clock pins are wire-limited (up to 193 ps
# at every corner in run sarabande_cr-1), so a larger driver would not help.
# Each such net gets a buffer beside every local group of its sinks.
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

set touched [dict create]
dict for {name net} $clock_nets {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $pin $x $y]
  }
  set groups [split_sinks $sinks [expr {20 * $dbu}]]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group] * $dbu)}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name eco_clock_buffer -net_name eco_clock_net]
  }
  dict set touched [[sta::sta_to_db_net $net] getName] 1
  puts "eco: $name, [llength $sinks] sinks in [llength $groups] groups"
}

# PARASITICS FOR REPAIR
# Every net gets a placement estimate, and the SPEF then replaces it on the
# routed nets, so that the resizer estimates each net it changes or adds
# from placement. Without the estimate a new net has no wire at all
# (EST-0027, wire load models, of which the kit has none). The clock split
# above runs before the estimate, since insert_buffer stops on the mixed
# state (EST-0104). A split net keeps the SPEF of its whole routed wire,
# which overstates its load.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# Repair after global routing is skipped in the flow, so long nets keep the
# buffering that placement gave them. Here the routed parasitics show them.
# A new net is judged by its placement estimate, while FastRoute's
# incremental route goes round the slices, so the margins are 20%.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -setup_margin 0
eco_summary repaired

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a new, resized or moved cell loses its wire and is routed
# again, the split clock nets with them.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# The router of the base variant ended with a few shorts at slice pins,
# where it dropped a via into the slice's obstruction. Those nets are routed
# again too.
set handle [open [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt]]
foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  if {[$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
    dict set touched $name 1
    puts "eco: $name has a violation of the base route"
  }
}
close $handle

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $changed new, resized or moved cells, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written last, because the stage takes it as the sign that
# the ECO ran to its end.
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
