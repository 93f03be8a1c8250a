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
  # The group nearest the driver stays on it
  lassign [$driver getLocation] driver_x driver_y
  set groups [lsort -command [list apply {{x y a b} {
    set da [group_distance $a $x $y]
    set db [group_distance $b $x $y]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $driver_x $driver_y] $groups]
  set rule [$db_net getNonDefaultRule]
  foreach group [lrange $groups 1 end] {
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
  puts "eco: $name, [llength $sinks] sinks in [llength $groups] groups, [expr {[llength $groups] - 1}] copies of [$driver getName] ([[$driver getMaster] getName])"
}

# PARASITICS FOR REPAIR
# Every net gets a placement estimate, and the SPEF then replaces it on the
# routed nets, so that the resizer estimates each net it changes or adds
# from placement. Without the estimate a new net has no wire at all
# (EST-0027, wire load models, of which the kit has none). A split net keeps
# the SPEF of its whole routed wire, which overstates its load.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}

# CLOCK BALANCE ON THE ROUTED WIRES
# clock_balance.tcl delays the taps to one arrival at placement, with every
# clock net estimated on M6. Routed, the long tap nets came out faster than
# that estimate: flat across the hierarchy at SS the slices' registers were
# clocked from 452.9 ps and the south strip's from 442.2 ps, 25 to 35 ps
# before their balanced arrival, while the groups beside the trunk kept
# theirs (latest 561.9 ps), 119.7 ps of flat skew in the base variant of run
# sarabande_cr-4. Each tap is balanced again here on the routed parasitics
# by the rule of clock_balance.tcl: the target is the latest group's mean
# plus its advance, and a tap gets a delay cell in front of it and its copies
# per round until its group's mean is within half a cell of the target less
# its advance. The frame's buffers are known by the names that pre_cts.tcl
# gives them.
proc eco_frame {name} {
  return [regexp {^(clkroot|clktrunk_[0-9]+|clkbranch_[0-9]+|clkslices_[0-9]+|clktap_[a-z]+_[0-9]+)$} $name]
}

proc eco_tap_sinks {tap} {
  set sinks {}
  set frontier [list [[$tap findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* $name])} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# A buffer on a tap's input net beside the tap is one of its copies, unless
# it leads to another part of the frame (a repeater of the branch)
proc eco_reaches_frame {inst} {
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[eco_frame [$load getName]]} {
            return 1
          }
          if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
            lappend next $load
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc eco_tap_drivers {tap} {
  set drivers [list $tap]
  foreach iterm [[[$tap findITerm A] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $tap || [eco_frame [$inst getName]]} continue
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [eco_reaches_frame $inst]} continue
    lappend drivers $inst
  }
  return $drivers
}

proc eco_tap_advance {name} {
  switch -glob $name {
    clktap_gate_* { return $::env(TOP_CLOCK_INPUT_ADVANCE) }
    clktap_slice_* { return $::env(TOP_CLOCK_SLICE_ADVANCE) }
    clktap_south_* { return $::env(TOP_CLOCK_OUTPUT_ADVANCE) }
    default { return 0.0 }
  }
}

# The slice's registers count with the middle of its model's clock tree
# paths, under the SDC's late derate
set lib_text [read [open $::env(TOP_SLICE_LIB_SLOW)]]
set sdc_text [read [open $::env(TOP_SDC)]]
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_min] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_max] ||
    ![regexp {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $sdc_text -> late_derate]} {
  error "eco: no clock tree paths in $::env(TOP_SLICE_LIB_SLOW) or no late derate in $::env(TOP_SDC)"
}
set ::eco_slice_insertion [expr {($slice_min + $slice_max) / 2.0 * $late_derate}]

proc eco_mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {[[$inst getMaster] isBlock]} {
      set value [expr {$value + $::eco_slice_insertion}]
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {[string match clktap_* [$inst getName]] && [eco_frame [$inst getName]]} {
    set drivers [eco_tap_drivers $inst]
    set sinks {}
    foreach driver $drivers {
      lappend sinks {*}[eco_tap_sinks $driver]
    }
    dict set taps [$inst getName] [list $drivers $sinks]
  }
}
set means [dict create]
set target 0.0
dict for {name entry} $taps {
  dict set means $name [eco_mean_arrival [lindex $entry 1]]
  set target [expr {max($target, [dict get $means $name] + [eco_tap_advance $name])}]
}
set delay_master [[ord::get_db] findMaster $::env(TOP_CLOCK_DELAY_BUFFER)]
set added [dict create]
set steps [dict create]
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  dict for {name mean} $means {
    set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 15.0}]
    if {$target - [eco_tap_advance $name] - $mean < $step / 2.0} continue
    set tap [$block findInst $name]
    set upstream [[$tap findITerm A] getNet]
    set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    set cell [odb::dbInst_create $block $delay_master eco_${name}_delay_$count]
    set net [odb::dbNet_create $block eco_${name}_delay_${count}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $upstream
    [$cell findITerm Y] connect $net
    foreach driver [lindex [dict get $taps $name] 0] {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
    }
    dict set touched [$upstream getName] 1
    dict set touched [$net getName] 1
    lassign [$tap getLocation] x y
    $cell setLocation [expr {$x - ($count + 1) * [$delay_master getWidth]}] $y
    $cell setPlacementStatus PLACED
    dict set added $name [expr {$count + 1}]
    incr changed
  }
  if {$changed == 0} break
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
  }
  dict for {name entry} $taps {
    set mean [eco_mean_arrival [lindex $entry 1]]
    if {$mean > [dict get $means $name] + 1.0} {
      dict set steps $name [expr {$mean - [dict get $means $name]}]
    }
    dict set means $name $mean
  }
}
dict for {name mean} $means {
  set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  puts [format "eco: %-18s %5d sinks, %d delay cells added, mean %6.1f ps, advance %4.1f ps" $name \
    [llength [lindex [dict get $taps $name] 1]] $count $mean [eco_tap_advance $name]]
}
puts [format "eco: clock balance on the routed wires, slice insertion %.1f ps, target %.1f ps" $::eco_slice_insertion $target]

# The flow repaired on global routing's estimate; here the routed
# parasitics show what that left. A new net is judged by its placement
# estimate, which the routed wire can exceed, so the margins are 20%.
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
