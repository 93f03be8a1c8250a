# SLICE OBSTRUCTIONS AS BLOCKAGES OF THE TOP
# The flow reads the slice abstract without its M6 obstruction, since
# FastRoute would block M7 over a slice for it as well (route_abstract.py).
# After the grid is built, the temporary M6 keep-out of pdn.tcl gives way to
# the abstract's own obstruction, placed as a routing blockage of the top over
# each slice. All slices are R0, so its coordinates only shift.
# The abstract's obstructions stop 1.08 um short of the slice's east edge.
# On M6 the blockage covers that strip too: the routers of both ECO rounds of
# run sarabande_cr-3 ran M6 wires in it that reached 0.05 um into the
# obstruction once the abstract had it back (4 shorts on 3 nets in all), and
# the top has no M6 to route over a slice's edge, since its grid keeps its M6
# straps off the slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
foreach blockage $::top_pdn_blockages {
    odb::dbObstruction_destroy $blockage
}
source $::env(TOP_SLICE_OBSTRUCTIONS)
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cr_slice"} continue
    if {[$inst getOrient] ne "R0"} {
        error "slice_blockages.tcl: [$inst getName] is [$inst getOrient], the obstructions are placed for R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    foreach obstruction $::top_slice_obstructions {
        lassign $obstruction layer x0 y0 x1 y1
        if {$layer eq "M6"} {
            set x1 [expr {max($x1, $width)}]
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {$origin_x + round($x0 * $dbu)}] [expr {$origin_y + round($y0 * $dbu)}] \
            [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}]
        incr count
    }
}
puts "slice_blockages.tcl: $count obstructions of the slice abstract placed as blockages of the top"
