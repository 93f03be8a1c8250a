set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FIND THE GATES
# The slice gate drives the whole tree. Local gates stop one register group
# each, and get the same cell.
set gate [$block findInst $::env(CR_CLOCK_GATE_INST)]
if {$gate eq "NULL"} {
  error "clock_gate: no clock gate $::env(CR_CLOCK_GATE_INST)"
}
set local_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $gate} {
    lappend local_gates $inst
  }
}

# SIZE
# The RTL's ICGx1_ASAP7_75t_R would drive the root of the whole tree: with the
# stock tree it took 99 ps and gave a 215 ps edge.
set gate_master [[ord::get_db] findMaster $::env(CR_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "clock_gate: no master $::env(CR_CLOCK_GATE_CELL)"
}
$gate swapMaster $gate_master
foreach inst $local_gates {
  $inst swapMaster $gate_master
}
set width [$gate_master getWidth]

set pin_box [[lindex [[$block findBTerm clk_dsp] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# PLACE BESIDE THE CLOCK PIN
# The gate is fixed in the row at the pin, in the first free sites after the
# row's end cap, so that the whole slice tree starts at the west edge.
set placed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  while {!$placed && $x + $width <= [$box xMax]} {
    set free 1
    foreach inst [$block getInsts] {
      if {$inst eq $gate || ![$inst isPlaced]} continue
      set other [$inst getBBox]
      if {[$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        set free 0
        set x [expr {(([$other xMax] - [$box xMin] + $site - 1) / $site) * $site + [$box xMin]}]
        break
      }
    }
    if {$free} {
      $gate setOrient [$row getOrient]
      $gate setLocation $x [$box yMin]
      $gate setPlacementStatus FIRM
      set placed 1
    }
  }
  break
}
if {!$placed} {
  error "clock_gate: no free site in the row of clk_dsp"
}
puts [format "clock_gate: %s (%s) at %.3f %.3f" [$gate getName] [$gate_master getName] \
  [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
