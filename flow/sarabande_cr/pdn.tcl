# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# The M7 to M9 straps repeat with the slices, so that every slice and its
# context cluster see the same grid. The pitch per net is a 24th of the slice
# pitch, half the plan's twelfth, to give the clusters their dense straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_x {}
set slice_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cr_slice"} {
        lappend slice_x [[$inst getBBox] xMin]
        lappend slice_y [[$inst getBBox] yMin]
    }
}
set slice_x [lsort -integer -unique $slice_x]
set slice_y [lsort -integer -unique $slice_y]
set slice_pitch [expr {([lindex $slice_x 1] - [lindex $slice_x 0]) / double($dbu)}]
set strap_pitch [expr {round($slice_pitch / $::env(TOP_STRAPS_PER_SLICE) * 1000) / 1000.0}]
set core [$block getCoreArea]
set x_offset [expr {fmod(([lindex $slice_x 0] - [$core xMin]) / double($dbu), $strap_pitch)}]
set y_offset [expr {fmod(([lindex $slice_y 0] - [$core yMin]) / double($dbu), $strap_pitch)}]
puts "pdn.tcl: slice pitch $slice_pitch um, strap pitch $strap_pitch um per net"

# TOP GRID
# Rails and M5/M6 straps exist only in the column, strips and channels, since
# the slices block M1 to M6. M7, M8 and M9 run over the whole die, M7 right
# under M9, and M9 carries the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $strap_pitch -offset [expr {$x_offset + 0.528}] \
    -spacing [expr {$strap_pitch / 2.0 - 0.544}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $strap_pitch -offset $y_offset \
    -spacing [expr {$strap_pitch / 2.0 - 1.6}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch -offset $x_offset \
    -spacing [expr {$strap_pitch / 2.0 - 1.6}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The generated via arrays above M6 break the cut spacing of the rule deck
# (0.045 um on V6 and V7, 0.097 um on V8), so their cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE KEEP-OUT ON M6
# The flow reads the slice abstract without its M6 obstruction
# (route_abstract.py), so the grid would no longer stop its M6 straps at the
# slices' keep-out as it does on the layers that the slice blocks. A
# temporary M6 blockage over each slice and its keep-out stands in for it
# while the grid is built; slice_blockages.tcl, after the grid, puts the
# abstract's own obstruction in its place.
set ::top_pdn_blockages {}
set m6 [[[ord::get_db] getTech] findLayer M6]
set keepout [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cr_slice"} continue
    set box [$inst getBBox]
    lappend ::top_pdn_blockages [odb::dbObstruction_create $block $m6 \
        [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

# SLICE GRID
# Each slice offers its M6 straps as pins, joined to the M7 straps above it
define_pdn_grid -name slice -macro -cells cr_slice -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
