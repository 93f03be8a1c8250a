source $::env(SCRIPTS_DIR)/load.tcl

# SECOND ECO ROUND ON THE ROUTED TOP
# eco.tcl repairs the base variant from the flow's SPEF and estimates the
# nets it adds from placement. Those nets can come out of the router longer
# than estimated: in run sarabande_cr-3 its result signed off at -54.5 ps
# setup on 4 endpoints, 34 slew misses and 2 hold misses of -12.6 ps at FF,
# and its router left 3 shorts with the slice obstruction. This round works
# on that result, as the flow's report step wrote it with its extraction of
# the routed wires: it repairs again, reroutes only what it changed and the
# nets of the router's last violations, and puts the slice abstract's own M6
# obstruction back in place of the top's blockages, so that the final
# database holds the abstract that sign-off reads. Extracting in this
# session instead left the router 807,576 violations after its first pass
# (against 12,185 in the first round), so the extraction comes from the
# report step's session.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS OF THE ROUTED WIRES
# The kit has one set of extraction rules, which serves both corners. The
# SDC is read once more after the SPEF, as in eco.tcl, since loads set after
# a SPEF are timed wrongly.
set spef $::env(RESULTS_DIR)/6_eco_round1.spef
file copy -force $::env(RESULTS_DIR)/6_final.spef $spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source $::env(TOP_DIR)/eco_common.tcl
eco_summary 6_eco_finish before

# REPAIR
# New nets get a placement estimate and routed nets their extraction, as in
# eco.tcl.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
eco_snapshot_pins $block
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# DETOURS ROUND THE SLICES
# Over a slice no horizontal layer is free (M2, M4 and M6 are the slice's,
# M8 the grid's), so a net whose pins face each other across a slice must go
# round it through the channel above or below the slice row. The resizer
# judges a wire by its straight length and buffers it on the straight line,
# in the vertical channels, so such a net keeps its slow edge however often
# it is repaired: of the 34 slew misses of the first round, the worst were
# single wires of about 235 um between buffers 132 um apart. Each such net
# that misses its slew gets a buffer in the channel that its route takes,
# halfway between its pins, and its far loads move behind it.
set detour_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cr_slice"} {
    set box [$inst getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set row_edges [lsort -integer -unique [concat [$core yMin] [$core yMax] \
  {*}[lmap box $slice_boxes {lindex $box 1}] {*}[lmap box $slice_boxes {lindex $box 3}]]]

# The slice that a horizontal line at y between x0 and x1 runs over for more
# than half its width, if any. A line that ends at a pin on the slice's far
# edge runs over all of it but does not cross it: in run sarabande_cr-6 the
# scan inputs u_slice_0/scan_in[1] and u_slice_7/scan_in[2], driven from the
# channel on the other side of their slice, read 375.2 and 354.9 ps at SS at
# sign-off, since a rule that asked for a line past both edges did not see
# them.
proc eco_crossed_slice {x0 x1 y} {
  global slice_boxes
  foreach box $slice_boxes {
    lassign $box bx0 by0 bx1 by1
    set overlap [expr {min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0)}]
    if {$y > $by0 && $y < $by1 && 2 * $overlap > $bx1 - $bx0} {
      return $box
    }
  }
  return {}
}

# A pin's place: its shapes' centre, else its cell's origin. A slice pin
# lies up to 125 um from the slice's origin, which put the channel buffer of
# such a net in the wrong channel (eco_detour_buffer_26 for the output
# evt_flags[37] at the north-west corner of u_slice_7 went to the channel
# south of the slice, and its input read 339.4 ps at SS at sign-off in run
# sarabande_cr-6).
proc eco_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list [expr {round($x)}] [expr {round($y)}]]
  }
  return [[$iterm getInst] getLocation]
}

# Puts a buffer in the channel for the loads of a signal net that lie across
# a slice from its driver; returns whether it did
set detoured 0
proc eco_detour {net} {
  global block dbu detour_master row_edges detoured
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [eco_pin_xy $driver] dx dy
  # Loads across a slice from the driver
  set far {}
  foreach iterm $loads {
    lassign [eco_pin_xy $iterm] lx ly
    if {[llength [eco_crossed_slice $dx $lx [expr {($dy + $ly) / 2}]]] > 0} {
      lappend far [list $iterm $lx $ly]
    }
  }
  if {[llength $far] == 0} {
    return 0
  }
  set lx [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far]))}]
  set ly [expr {round([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far]))}]
  set box [eco_crossed_slice $dx $lx [expr {($dy + $ly) / 2}]]
  if {[llength $box] == 0} {
    # The far loads' middle is not across a slice, though each load is
    set box [eco_crossed_slice $dx [lindex $far 0 1] [expr {($dy + [lindex $far 0 2]) / 2}]]
  }
  lassign $box bx0 by0 bx1 by1
  # The channel below or above the slice row, whichever is nearer the pins
  set y [expr {($dy + $ly) / 2}]
  set below [lindex $row_edges [expr {[lsearch $row_edges $by0] - 1}]]
  set above [lindex $row_edges [expr {[lsearch $row_edges $by1] + 1}]]
  if {$y - $by0 <= $by1 - $y} {
    set channel_y [expr {($below + $by0) / 2}]
  } else {
    set channel_y [expr {($by1 + $above) / 2}]
  }
  set x [expr {($dx + $lx) / 2}]
  set buffer [odb::dbInst_create $block $detour_master eco_detour_buffer_$detoured]
  set buffer_net [odb::dbNet_create $block eco_detour_net_$detoured]
  incr detoured
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $buffer_net
  }
  $buffer setLocation [expr {$x - [$detour_master getWidth] / 2}] [expr {$channel_y - [$detour_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "eco_finish: %s, %d of %d loads across a slice, buffer at (%.1f, %.1f) um" [$net getName] \
    [llength $far] [llength $loads] [expr {$x / double($dbu)}] [expr {$channel_y / double($dbu)}]]
  return 1
}

# The nets that miss their slew first, and those within the repair's 20%
# margin of the kit's 320 ps limit: in run sarabande_cr-4, 3 of the 4 nets
# that missed at sign-off met the limit on the flow's extraction, so this
# round left them alone. The design limit is tightened for one report and
# set back to the kit's default after it.
set slew_limit 320.0
set_max_transition [expr {0.8 * $slew_limit}] [current_design]
report_check_types -max_slew -violators -digits 1 > $::env(REPORTS_DIR)/6_eco_finish_near.rpt
set_max_transition $slew_limit [current_design]
set detour_pins {}
foreach report {6_eco_finish_before.rpt 6_eco_finish_near.rpt} {
  set handle [open $::env(REPORTS_DIR)/$report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend detour_pins $pin
    }
  }
  close $handle
}
puts "eco_finish: [llength [lsort -unique $detour_pins]] pins over [expr {0.8 * $slew_limit}] ps slew or another limit"

set detour_nets [dict create]
foreach pin_name [lsort -unique $detour_pins] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[dict exists $detour_nets [$net getName]]} continue
  dict set detour_nets [$net getName] 1
  eco_detour $net
}
puts "eco_finish: $detoured buffers for nets that go round a slice"

# A net that the edits changed keeps its placement estimate (eco_read_spef):
# read back as extracted, a split net took the routed wire of all its old
# loads, and the hold round had to mend what that misjudged.
estimate_parasitics -placement
eco_read_spef $block $spef 6_eco_finish 10000 1

# The margin is 30% here: u_out_merge.g_slice[3].data_q[126]/D met the limit
# on the flow's extraction and read 331.0 ps at sign-off (run sarabande_cr-4).
repair_design -slew_margin 30 -cap_margin 20
# No buffer removal on the routed database (eco.tcl)
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal

# The repair buffers long wires on the straight line too, and made 3 new
# nets across u_slice_0 that missed their slew once routed (run
# sarabande_cr-3). Every net on a cell that the repair added, resized or
# moved gets the channel rule as well, and the repair then sizes what the
# new buffers drive, until no such net is left.
for {set pass 0} {$pass < 3} {incr pass} {
  set count $detoured
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    eco_detour $net
  }
  puts "eco_finish: pass $pass after repair, [expr {$detoured - $count}] more buffers for nets that go round a slice"
  if {$detoured == $count} break
  estimate_parasitics -placement
  eco_read_spef $block $spef 6_eco_finish 10000 1
  repair_design -slew_margin 30 -cap_margin 20
}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -setup_margin 0
eco_summary 6_eco_finish repaired

# LEGALIZATION, as in eco.tcl: cells that kept their master stay where they are
eco_legalize $block $before

# ROUTING
# The nets of changed cells and those of the first round's last router
# violations lose their wires and are routed again.
eco_reroute $block $before [dict create] $::env(REPORTS_DIR)/6_eco_route_drc.rpt "the first round's route" 6_eco_finish

# SLICE ABSTRACT
# The routing copy of the abstract lacks the M6 obstruction, which
# slice_blockages.tcl placed as blockages of the top. The master gets it
# back and the blockages go, so that the database holds the abstract as
# written (sign-off compares it with the slice's LEF).
source $::env(TOP_SLICE_OBSTRUCTIONS)
set db [ord::get_db]
set master [$db findMaster cr_slice]
set tech_dbu [[$db getTech] getDbUnitsPerMicron]
set rects {}
foreach obstruction $::top_slice_obstructions {
  lassign $obstruction layer x0 y0 x1 y1
  odb::dbBox_create $master [[$db getTech] findLayer $layer] [expr {round($x0 * $tech_dbu)}] \
    [expr {round($y0 * $tech_dbu)}] [expr {round($x1 * $tech_dbu)}] [expr {round($y1 * $tech_dbu)}]
  lappend rects [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
# slice_blockages.tcl widened the M6 blockage to the slice's east edge, so a
# blockage is the slice's when it starts at an obstruction's corner and lies
# within the slice.
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $master} continue
  lassign [$inst getOrigin] origin_x origin_y
  set outline [$inst getBBox]
  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    foreach rect $rects {
      lassign $rect layer x0 y0 x1 y1
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $origin_x + $x0 && [$box yMin] == $origin_y + $y0
          && [$box xMax] >= $origin_x + $x1 && [$box yMax] == $origin_y + $y1 && [$box xMax] <= [$outline xMax]} {
        odb::dbObstruction_destroy $blockage
        incr removed
      }
    }
  }
}
set expected [expr {[llength $rects] * [llength [lsearch -all [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $master}}] 1]]}]
if {$removed != $expected} {
  error "eco_finish: removed $removed slice blockages of the top, expected $expected"
}
puts "eco_finish: [llength $rects] obstructions back in the slice abstract, $removed blockages of the top removed"

# RESULTS
# The database is written last, because the stage takes it as the sign that
# the round ran to its end.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
