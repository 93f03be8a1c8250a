source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED SLICE
# The ECO works on the base variant's final database. It reads the flow's own
# extraction of it, not sign-off's, so that make can rebuild the stage from
# the flow's results alone.
set base [file join [file dirname $::env(RESULTS_DIR)] base]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS NEAR THE SLEW LIMIT
# Rerouting moves wire parasitics by a few percent, so every pin within 10%
# of its own limit is mended. The report lists pins by slack, and it is read
# until the slack exceeds that margin of the largest limit.
set margin 0.10
set report $::env(REPORTS_DIR)/6_eco_slew.rpt
set count 200
while {1} {
  report_check_types -max_slew -digits 2 -max_count $count > $report
  set handle [open $report]
  set rows [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((?:MET|VIOLATED)\)$} [read $handle]]
  close $handle
  if {$rows eq ""} {
    error "eco: no pins read from $report"
  }
  set largest [tcl::mathfunc::max {*}[lmap {line pin limit slew slack} $rows {set limit}]]
  if {[llength $rows] / 5 < $count || [lindex $rows end] > $margin * $largest} break
  set count [expr {$count * 4}]
}
set flagged {}
foreach {line pin limit slew slack} $rows {
  if {$slew > (1.0 - $margin) * $limit} {
    lappend flagged $pin
  }
}
puts "eco: [llength $flagged] pins within [expr {round($margin * 100)}]% of their slew limit"

# NETS TO MEND
# Clock nets belong to the tree and are not patched here.
set nets [dict create]
foreach pin $flagged {
  set net [[sta::find_pin $pin] net]
  set type [[sta::sta_to_db_net $net] getSigType]
  if {$type ne "SIGNAL"} {
    error "eco: $pin is on [get_full_name $net], a $type net"
  }
  dict set nets [get_full_name $net] $net
}

# Halves the loads across their wider side until no part has more than size.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $size] [split_loads [lrange $sorted $half end] $size]]
}

# EDITS
# The fillers go first, so that new cells find room, and global routing
# starts to track the nets that the edits touch.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Each net's loads are split into local groups, and each group gets its own
# buffer at its centre. The long branches of the old net were the slow part,
# and a larger driver would not shorten them.
set group_size 16
set buffer_cell BUFx4f_ASAP7_75t_L
set added [dict create]
dict for {name net} $nets {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set groups [split_loads $loads $group_size]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set pins [lmap load $group {lindex $load 0}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net]
    dict set added [get_full_name $buffer] 1
  }
  puts "eco: $name, [llength $loads] loads in [llength $groups] groups"
}

# LEGALIZATION
# Every other cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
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
# The old nets lost loads, so their wires are removed and routed again with
# the new nets.
dict for {name net} $nets {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the edits did not touch: in cr_slice-7 the scan enable pin of
# g_lane[1].u_rotator.stage5_symbols[19], 40 um from the nearest new buffer.
# The wires of the nets that it names are then removed as well, and the
# router runs again, at most three times.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log eco_detailed_route} message]} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt > 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
    error $message
  }
  set removed 0
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, whose instance is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, the wires of $removed of their nets removed, routing again"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# M4 WIDTHS
# The deck forbids an M4 shape whose height is an even multiple of the
# minimum width (M4.W.3). pdngen gives its vias from the context cluster's M4
# supply pins to the M5 straps the pin's height as M4 enclosure, 0.096 um or
# four widths, and the empty macro adds no pin shape to the GDS, so each of
# these 420 vias drew a marker (run sarabande_cr-1, whose sampled windows
# hit two slices). Such a generated via loses one width of M4 enclosure,
# which leaves three widths over its single row of cuts.
set m4 [[ord::get_db_tech] findLayer M4]
set min_width [$m4 getWidth]
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  set rows [$params getNumCutRows]
  set enclosure [$params getYBottomEnclosure]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * $enclosure}]
  if {$height % $min_width == 0 && ($height / $min_width) % 2 == 0 && 2 * $enclosure >= $min_width} {
    $params setYBottomEnclosure [expr {$enclosure - $min_width / 2}]
    $via setViaParams $params
    puts "eco: [$via getName] M4 enclosure from $height to [expr {$height - $min_width}] nm high"
  }
}

# RESULTS
# The database is written last, because the stage takes it as the sign that
# the ECO ran to its end.
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
