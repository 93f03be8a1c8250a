# ECO ROUND PROCEDURES
# Shared by the two ECO rounds (eco.tcl and eco_finish.tcl): the summary of
# slack and electrical misses, the legalization of new and resized cells,
# and the incremental routing of what changed. A round keeps every cell's
# master and place from before its edits in a dict (name to master, x, y).

# Slack, TNS and the count of slew and capacitance misses; the misses are
# written to REPORTS_DIR/<tag>_<label>.rpt
proc eco_summary {tag label} {
  puts "[string range $tag 2 end]: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set report $::env(REPORTS_DIR)/${tag}_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $report
  set handle [open $report]
  puts "[string range $tag 2 end]: [llength [regexp -all -inline -line {\(VIOLATED\)$} [read $handle]]] slew or capacitance violations"
  close $handle
}

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized
# cells move.
proc eco_legalize {block before} {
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
}

# A cell moves by one, three or five sites to either side, to the first
# place that legalization keeps, while every other cell stays locked.
proc eco_move_cell {block inst log} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x y
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  foreach sites {1 -1 3 -3 5 -5} {
    $inst setLocation [expr {$x + $sites * $site}] $y
    detailed_placement
    if {[$inst getLocation] ne [list $x $y]} {
      break
    }
  }
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  puts "$log: [$inst getName] moved from $x $y to [$inst getLocation]"
  if {[$inst getLocation] eq [list $x $y]} {
    error "$log: no other legal place for [$inst getName]"
  }
}

# ROUTING
# Every net on a new, resized or moved cell, every net in touched (a dict of
# net names) and every net named in the router violations of drc_report
# (what) loses its wire; global routing ends its incremental run and the
# router routes them again. Fill and supply connections follow.
proc eco_reroute {block before touched drc_report what tag} {
  set log [string range $tag 2 end]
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
  set handle [open $drc_report]
  foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {[$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial]} {
      dict set touched $name 1
      puts "$log: $name has a violation of $what"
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
  puts "$log: $changed new, resized or moved cells, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${tag}_congestion.rpt

  # The router can stop with DRT-1231 (a pin without an access point). In
  # sarabande_cr-14 the first round stopped so in its second optimization
  # pass on the scan enable of u_in_dist.g_slice[4].data_q[70], and again,
  # at the same point, after the pin's net had lost its wire. The cell of a
  # named pin is therefore moved by an odd number of sites, which gives it
  # another offset to the M1 tracks, and its nets are routed again, at most
  # three times.
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/${tag}_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log $route} message]} {
      break
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || $pins eq ""} {
      error $message
    }
    global_route -start_incremental
    foreach {line pin} $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "$log: DRT-1231 names $pin, whose instance is not in the design"
      }
      eco_move_cell $block $inst $log
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${tag}_congestion.rpt
    puts "$log: DRT-1231 on [expr {[llength $pins] / 2}] pins, their cells moved, routing again"
  }
  if {![design_is_routed]} {
    error "$log: the design has unrouted nets"
  }

  # FILL
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# PARASITICS OF MOVED PINS
# A round reads the routed extraction again after each edit. Where an edit
# moved one pin of a routed net to a new cell beside it (a delay cell in
# front of a clock tap), the copy that it reads names the new pin in the
# net's section (spef_pin_move.py says why); every other net keeps its
# section as extracted. With drop set, every other net whose pins changed
# is left out of the copy and keeps its placement estimate, since its old
# section would time it on the wire it had before the edit. eco_snapshot_pins
# takes each net's pins before the edits.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc eco_snapshot_pins {block} {
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_pins [$net getName] [eco_net_pins $net]
    }
  }
}

# Reads SPEF for every corner, with a pin moved in its section where one
# pin of a net gave way to a new one within near database units of it
proc eco_read_spef {block spef tag {near 10000} {drop 0}} {
  set moves {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $::eco_pins $name]} continue
    set old [dict get $::eco_pins $name]
    set now [eco_net_pins $net]
    if {$old eq $now} continue
    set gone [lmap pin $old {expr {$pin in $now ? [continue] : $pin}}]
    set came [lmap pin $now {expr {$pin in $old ? [continue] : $pin}}]
    set moved 0
    if {[llength $gone] == 1 && [llength $came] == 1} {
      set old_inst [$block findInst [file dirname [lindex $gone 0]]]
      set new_inst [$block findInst [file dirname [lindex $came 0]]]
      if {$old_inst ne "NULL" && $new_inst ne "NULL"} {
        lassign [$old_inst getLocation] x0 y0
        lassign [$new_inst getLocation] x1 y1
        set moved [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $near}]
      }
    }
    if {$moved} {
      lappend moves "$name [lindex $gone 0] [lindex $came 0]"
    } elseif {$drop} {
      lappend moves $name
    }
  }
  set copy $spef
  if {[llength $moves] > 0} {
    set list $::env(RESULTS_DIR)/${tag}_moved_pins.txt
    set handle [open $list w]
    puts $handle [join $moves "\n"]
    close $handle
    set copy $::env(RESULTS_DIR)/${tag}_moved.spef
    puts [exec python3 $::env(TOP_DIR)/spef_pin_move.py $spef $copy $list]
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $copy
  }
}
