# Fails on an unconnected supply pin or an illegal macro in a placed database.
# Usage: ODB=file.odb [LEGALIZED=1] openroad -exit -no_init scripts/check_placed.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set errors 0

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr errors
    }
  }
}
# Shapes are traced only once cells sit on rows, after legalization.
set legal [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
foreach net [$block getNets] {
  if {$legal && [$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "ERROR: $message"
      incr errors
    }
  }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "ERROR: macro $name is [$inst getPlacementStatus], not fixed"
    incr errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: macro $name lies outside the core"
    incr errors
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "ERROR: macro $name is off the manufacturing grid"
    incr errors
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      puts "ERROR: macros $name and $other_name overlap"
      incr errors
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "checked [llength $boxes] macros and the supply pins of [llength [$block getInsts]] instances"

if {$errors > 0} {
  puts "check_placed: $errors errors"
  exit 1
}
