# PROBE OF GLOBAL ROUTING OVER A SLICE
# One net runs from the middle channel straight north across a north-row
# slice to the north strip, in a copy of the floorplan with no other signal
# net. Global routing then shows which layers it may take over the slice.
# The copy reads the abstract named by PROBE_LEF, and PROBE_BLOCKAGES names
# a file of slice obstructions to place as blockages of the top (as
# slice_blockages.tcl does), or is empty. PROBE_ROUTER is fastroute or cugr.
# The script prints the net's wire length and guides by layer.
foreach name {PROBE_DEF PROBE_LEF PROBE_BLOCKAGES PROBE_ROUTER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "route_probe.tcl: $name is not set"
  }
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PROBE_LEF)
read_def $::env(PROBE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cr_slice"} {
    lappend slices $inst
  }
}
if {$::env(PROBE_BLOCKAGES) ne ""} {
  source $::env(PROBE_BLOCKAGES)
  foreach inst $slices {
    lassign [$inst getOrigin] origin_x origin_y
    foreach obstruction $::top_slice_obstructions {
      lassign $obstruction layer x0 y0 x1 y1
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
        [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
    }
  }
}

# The slice with the highest origin, west of the east end
set north [lindex [lsort -command {apply {{a b} {
  lassign [$a getOrigin] ax ay
  lassign [$b getOrigin] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $slices] end-1]
set box [$north getBBox]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set x [expr {(([$box xMin] + [$box xMax]) / 2) / 54 * 54}]
set south_y [expr {([$box yMin] - 5 * $dbu) / 270 * 270}]
set north_y [expr {([$box yMax] + 4 * $dbu) / 270 * 270}]
set driver [odb::dbInst_create $block $master probe_driver]
$driver setLocation $x $south_y
$driver setPlacementStatus PLACED
set load [odb::dbInst_create $block $master probe_load]
$load setLocation $x $north_y
$load setPlacementStatus PLACED
set net [odb::dbNet_create $block probe_net]
[$driver findITerm Y] connect $net
[$load findITerm A] connect $net
puts [format "route_probe: across %s from (%.2f, %.2f) to (%.2f, %.2f) um, %.2f um apart" [$north getName] \
  [expr {$x / double($dbu)}] [expr {$south_y / double($dbu)}] [expr {$x / double($dbu)}] \
  [expr {$north_y / double($dbu)}] [expr {($north_y - $south_y) / double($dbu)}]]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7
if {$::env(PROBE_ROUTER) eq "cugr"} {
  global_route -use_cugr -verbose
} else {
  global_route -verbose
}
set guides [file join [file dirname $::env(PROBE_DEF)] probe_$::env(PROBE_ROUTER).guide]
write_guides $guides
set layers [dict create]
set handle [open $guides]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 5} {
    dict incr layers [lindex $line 4]
  }
}
close $handle
puts "route_probe: guides by layer: $layers"
