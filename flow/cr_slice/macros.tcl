set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# FIND MACROS BY MASTER
set context {}
set queue {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend context $inst }
    fakeram7_128x64 { lappend queue $inst }
    fakeram7_64x256 { error "macros: withdrawn macro [$inst getName]" }
  }
}
if {[llength $context] != 4 || [llength $queue] != 4} {
  error "macros: expected 4 fakeregfile_32x46 and 4 fakeram7_128x64, found [llength $context] and [llength $queue]"
}
set context [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context]
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]

# CONTEXT CLUSTER
# Two back-to-back pairs stacked at the centre of the north half. The R0
# macro of each pair faces west (lanes 0 and 1), its MY partner faces east
# (lanes 2 and 3), so the read data reaches the four rotators over equal wires.
set master [[lindex $context 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {$core_y0 + 0.75 * ($core_y1 - $core_y0)}]
set left [expr {round(($centre_x - $width) / 0.054) * 0.054}]
set bottom [expr {$centre_y - $height}]

place_macro -macro_name [[lindex $context 2] getName] -location [list $left $bottom] -orientation R0
set bottom [expr {[[[lindex $context 2] getBBox] yMin] / double($dbu)}]
place_macro -macro_name [[lindex $context 3] getName] -location [list [expr {$left + $width}] $bottom] -orientation MY
place_macro -macro_name [[lindex $context 0] getName] -location [list $left [expr {$bottom + $height}]] -orientation R0
place_macro -macro_name [[lindex $context 1] getName] -location [list [expr {$left + $width}] [expr {$bottom + $height}]] -orientation MY

# SYMBOL QUEUE
# Even banks hold lanes 0 and 1, odd banks lanes 2 and 3 (cr_symbol_queue).
# Each half is a stack in a south corner with its pins toward the centre, pair
# A (banks 0 and 1) above pair B.
set master [[lindex $queue 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set right [expr {floor(($core_x1 - $width) / 0.054) * 0.054}]

# The upper macro of a stack sits ten M4 tracks above the lower one. Its
# rd_out[0] pin is 0.048 um above its edge, and with the two abutted the
# router could not keep that pin's wire clear of the macro below.
set stack_gap 0.48

place_macro -macro_name [[lindex $queue 2] getName] -location [list $core_x0 $core_y0] -orientation MY
place_macro -macro_name [[lindex $queue 3] getName] -location [list $right $core_y0] -orientation R0
set upper [expr {[[[lindex $queue 2] getBBox] yMin] / double($dbu) + $height + $stack_gap}]
place_macro -macro_name [[lindex $queue 0] getName] -location [list $core_x0 $upper] -orientation MY
place_macro -macro_name [[lindex $queue 1] getName] -location [list $right $upper] -orientation R0

# CHECK
foreach inst [concat $context $queue] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  puts [format "macros: %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
