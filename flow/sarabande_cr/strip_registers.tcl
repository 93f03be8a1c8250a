set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(TOP_KEEPOUT) * $dbu)}]
set rows_per_strip $::env(TOP_STRIP_REGISTER_ROWS)

# STRIP ROWS
# The rows nearest the die edge, the north strip from the top down and the
# south strip from the bottom up
set slice_bottom [$core yMax]
set slice_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cr_slice"} {
        set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
        set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    }
}
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $slice_top + $keepout} {
        lappend north_rows [list [$box yMin] [$row getOrient]]
    } elseif {[$box yMax] <= $slice_bottom - $keepout} {
        lappend south_rows [list [$box yMin] [$row getOrient]]
    }
}
set north_rows [lrange [lsort -unique -integer -decreasing -index 0 $north_rows] 0 [expr {$rows_per_strip - 1}]]
set south_rows [lrange [lsort -unique -integer -increasing -index 0 $south_rows] 0 [expr {$rows_per_strip - 1}]]

# The register behind a port, through buffers and inverters
proc port_register {term} {
    set net [$term getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$term getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
            if {[$term getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[string match SDF* $master] || [string match DFF* $master]} {
                return $inst
            }
            if {[string match BUF* $master] || [string match INV* $master]} {
                foreach other [$inst getITerms] {
                    if {[$term getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        set next [$other getNet]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# PLACEMENT
# Every data register of cr_in_dist and cr_out_merge goes beside its pin,
# the registers of neighbouring pins in turn over the strip rows. They stay
# FIRM through global placement, so that the rest is placed around them, and
# detailed placement legalizes them afterwards.
set site [expr {round(0.054 * $dbu)}]
foreach {pattern rows} [list {in_data* in_sc* in_pilot*} $north_rows {out_data* out_sc* out_pilot*} $south_rows] {
    set placed {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        set match 0
        foreach glob $pattern {
            if {[string match $glob $name]} {
                set match 1
            }
        }
        if {!$match} continue
        set register [port_register $term]
        if {$register eq ""} {
            error "strip_registers.tcl: no register behind $name"
        }
        set pin_box [[lindex [$term getBPins] 0] getBBox]
        lappend placed [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $register]
    }
    set index 0
    foreach item [lsort -integer -index 0 $placed] {
        lassign $item x register
        lassign [lindex $rows [expr {$index % [llength $rows]}]] y orient
        set width [[$register getMaster] getWidth]
        set x [expr {(($x - $width / 2 - [$core xMin]) / $site) * $site + [$core xMin]}]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
        $register setOrient $orient
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        incr index
    }
    puts "strip_registers.tcl: [llength $placed] registers beside the $pattern pins"
}
