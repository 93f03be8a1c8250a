set block [ord::get_db_block]
set db [ord::get_db]

# CELL AND MACRO AREA
# Flops are counted at the size of the scan flop that replaces them after the
# floorplan, so that utilization holds once scan is in.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "die_size: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# CORE SIDE
# A square core at the planned utilization, rounded up to 2.16 um, which is a
# whole number of rows (0.27 um), sites (0.054 um) and M4 tracks (0.048 um).
set utilization $::env(CR_SLICE_UTILIZATION)
if {$::env(CR_SLICE_CORE_UM) ne ""} {
  set side $::env(CR_SLICE_CORE_UM)
} else {
  set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
  set side [expr {ceil($side / 2.16) * 2.16}]
}
set margin $::env(CR_SLICE_CORE_MARGIN_UM)
set die [expr {$side + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die $die]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "die_size: %d cells (%d flops as scan flops) %.1f um2, macros %.1f um2" \
  $cell_count $flop_count $cell_area $macro_area]
puts [format "die_size: core %.3f um square, die %.3f um, utilization %.1f%%" \
  $side $die [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]
