set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]

set tech [ord::get_db_tech]
set vertical [$tech findLayer M5]
set horizontal [$tech findLayer M4]

# Nearest routing track of the layer to a coordinate in um
proc track_location {layer coordinate} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    set index [expr {max(0, min($count - 1, $index))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins reach 0.3 um into the die, so their centres lie 0.15 um inside its edge
proc put_pin {name layer x y} {
    set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set size [list $width 0.3]
        set y [expr {$y == 0 ? 0.15 : $y - 0.15}]
    } else {
        set size [list 0.3 $width]
        set x 0.15
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread pins evenly along one edge from one coordinate to another
proc spread_pins {names layer from to edge} {
    set step [expr {($to - $from) / double([llength $names])}]
    set used {}
    set i 0
    foreach name $names {
        set position [track_location $layer [expr {$from + ($i + 0.5) * $step}]]
        if {$position in $used} {
            error "pins.tcl: $name would share the track at $position um"
        }
        lappend used $position
        if {[$layer getDirection] eq "VERTICAL"} {
            put_pin $name $layer $position $edge
        } else {
            put_pin $name $layer $edge $position
        }
        incr i
    }
}

# SLICE COLUMNS
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cr_slice"} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
if {[dict size $columns] != 4} {
    error "pins.tcl: expected the slices in four columns, found [dict size $columns]"
}
set column_starts [lsort -integer [dict keys $columns]]

# NORTH AND SOUTH EDGES
# A column carries the lanes of its north and its south slice, interleaved
# bit by bit, so that each strip register sits near its own slice pin.
for {set column 0} {$column < 4} {incr column} {
    set inputs {}
    set outputs {}
    for {set bit 0} {$bit < 128} {incr bit} {
        foreach slice [list $column [expr {$column + 4}]] {
            lappend inputs "in_data\[[expr {128 * $slice + $bit}]\]"
            lappend outputs "out_data\[[expr {128 * $slice + $bit}]\]"
        }
    }
    foreach slice [list $column [expr {$column + 4}]] {
        for {set bit 0} {$bit < 3} {incr bit} {
            lappend inputs "in_sc\[[expr {3 * $slice + $bit}]\]"
            lappend outputs "out_sc\[[expr {3 * $slice + $bit}]\]"
        }
        lappend inputs "in_pilot\[$slice\]"
        lappend outputs "out_pilot\[$slice\]"
    }
    set start [lindex $column_starts $column]
    set from [expr {$start / double($dbu)}]
    set to [expr {[dict get $columns $start] / double($dbu)}]
    spread_pins $inputs $vertical $from $to $die_top
    spread_pins $outputs $vertical $from $to 0
}

# in_valid and out_valid meet at the delay line in the west column
set column_right [expr {[lindex $column_starts 0] / double($dbu)}]
spread_pins {in_valid} $vertical $core_left $column_right $die_top
spread_pins {out_valid} $vertical $core_left $column_right 0

# WEST EDGE
# clk_dsp enters at mid-height, where its trunk turns east along the middle
# channel. The register port lies above it and the resets and test pins below.
set middle [expr {$die_top / 2.0}]
put_pin clk_dsp $horizontal 0 [track_location $horizontal $middle]

set register_pins {cfg_clk cfg_rst_n reg_req reg_we reg_ack}
foreach {bus width} {reg_addr 16 reg_wdata 32 reg_rdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend register_pins "$bus\[$bit\]"
    }
}
spread_pins $register_pins $horizontal [expr {$middle + 4.0}] [expr {$die_top - 14.0}] 0

set test_pins {rst_dsp_n test_mode scan_en}
set chains [llength [lsearch -all [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test_pins $horizontal 14.0 [expr {$middle - 4.0}] 0

# UNPLACED PINS
set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: no place for [llength $unplaced] pins, such as [lrange $unplaced 0 9]"
}
