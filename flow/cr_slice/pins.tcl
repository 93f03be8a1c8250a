set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ORDER
# Each port takes the slot of the first pattern (a regular expression) that it
# matches, and bits of a bus run in index order. West runs from south to north.
set north_order {
  {in_data\[([0-9]|[1-5][0-9]|6[0-3])\]} in_valid {in_sc\[\d+\]} in_pilot in_enable
  {in_data\[\d+\]}
}
set south_order {
  {out_data\[([0-9]|[1-5][0-9]|6[0-3])\]} {out_sc\[\d+\]} out_pilot {out_data\[\d+\]}
}
set west_order {
  {scan_in\[0\]} {scan_out\[0\]} {scan_in\[1\]} {scan_out\[1\]} rst_n test_mode scan_en
  cmd_valid cmd_write {cmd_addr\[\d+\]} {cmd_wdata\[\d+\]} rsp_valid {rsp_rdata\[\d+\]}
  clock_on {locked\[\d+\]} evt_block evt_pilot evt_slip evt_lock_loss {evt_flags\[\d+\]}
  {scan_in\[2\]} {scan_out\[2\]} {scan_in\[3\]} {scan_out\[3\]}
}

proc order_ports {names patterns} {
  set slots {}
  foreach name $names {
    set slot 0
    while {$slot < [llength $patterns] && ![regexp "^([lindex $patterns $slot])\$" $name]} {
      incr slot
    }
    if {$slot == [llength $patterns]} {
      error "pins: no slot for port $name"
    }
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend slots [list $slot $index $name]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $slots]] {lindex $item 2}]
}

proc spread {names layer edge low high} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
  set position $low
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position $edge] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# SIDES
set north {}
set south {}
set west {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[string match in_* $name]} {
    lappend north $name
  } elseif {[string match out_* $name]} {
    lappend south $name
  } elseif {$name ne "clk_dsp" && [$port getSigType] ni {POWER GROUND}} {
    lappend west $name
  }
}

# MACRO KEEP-OUTS
# West pins stay above the west queue stack, and south pins between the two
# stacks, so that no pin meets a macro edge.
set stack_top 0.0
set south_low 0.0
set south_high $die_x1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set box [$inst getBBox]
  set stack_top [expr {max($stack_top, [$box yMax] / double($dbu))}]
  if {[$box xMin] / double($dbu) < $die_x1 / 2} {
    set south_low [expr {max($south_low, [$box xMax] / double($dbu))}]
  } else {
    set south_high [expr {min($south_high, [$box xMin] / double($dbu))}]
  }
}

# PLACE
spread [order_ports $north $north_order] M5 $die_y1 3.0 [expr {$die_x1 - 3.0}]
spread [order_ports $south $south_order] M5 0 [expr {$south_low + 3.0}] [expr {$south_high - 3.0}]

# clk_dsp sits at mid-height beside the slice clock gate. The other west pins
# keep 1 um clear of it on both sides.
set middle [expr {$die_y1 / 2.0}]
place_pin -pin_name clk_dsp -layer M4 -location [list 0 $middle] -force_to_die_boundary
set west [order_ports $west $west_order]
set low [expr {$stack_top + 3.0}]
set high [expr {$die_y1 - 3.0}]
set below [expr {int(round([llength $west] * ($middle - 1.0 - $low) / ($high - $low - 2.0)))}]
spread [lrange $west 0 [expr {$below - 1}]] M4 west $low [expr {$middle - 1.0}]
spread [lrange $west $below end] M4 west [expr {$middle + 1.0}] $high

# CHECK
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getBPins] eq "" || [$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$port getName] was not placed"
  }
}
puts "pins: [llength $north] north, [llength $south] south, [expr {[llength $west] + 1}] west"
