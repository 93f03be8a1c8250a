set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cr_slice"} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "slices.tcl: found [llength $slices] instances of cr_slice, expected 8"
}

set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set column $::env(TOP_COLUMN_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)
set strip $::env(TOP_STRIP_HEIGHT)

# SLICE ORIGINS
# Slices 0 to 3 form the north row and 4 to 7 the south row, west to east.
# place_macro moves each origin onto the routing tracks.
foreach inst $slices {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 7} {
        error "slices.tcl: cannot tell the slice number of [$inst getName]"
    }
    set column_index [expr {$index % 4}]
    set row_index [expr {$index < 4 ? 1 : 0}]
    set x [expr {$core_x + $column + $column_index * ($slice_width + $channel)}]
    set y [expr {$core_y + $strip + $row_index * ($slice_height + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus LOCKED
}

# CHANNEL CHECK
set boxes {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "slices.tcl: [$inst getName] lies outside the core"
    }
}
set xs [lsort -integer -unique [lmap box $boxes {lindex $box 0}]]
set ys [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
set widths {}
for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend widths [expr {([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / double($dbu) - $slice_width}]
}
lappend widths [expr {([lindex $ys 1] - [lindex $ys 0]) / double($dbu) - $slice_height}]
foreach width $widths {
    if {$width > 12.0 || $width < 0} {
        error "slices.tcl: channel of [format %.3f $width] um, the limit is 12 um"
    }
}
puts "slices.tcl: channels [lmap width $widths {format %.3f $width}] um"
