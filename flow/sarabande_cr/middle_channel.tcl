set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($::env(TOP_KEEPOUT) * $dbu)}]

# MIDDLE CHANNEL
# The global placer may not put cells into the middle channel, while the
# legalizer, the clock tree and repair still may. Left free, the placer pulls
# the strip registers of the far row and half of cr_stats into the channel
# beside the slice pins, which fills the tracks that the command bus, the
# clock trunk and the repeaters need.
set channel_bottom [$core yMax]
set channel_top [$core yMin]
set slice_left [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cr_slice"} continue
    set box [$inst getBBox]
    set slice_left [expr {min($slice_left, [$box xMin])}]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set channel_top [expr {max($channel_top, [$box yMin])}]
    } else {
        set channel_bottom [expr {min($channel_bottom, [$box yMax])}]
    }
}
if {$channel_top <= $channel_bottom} {
    error "middle_channel.tcl: no channel between the slice rows"
}
set blockage [odb::dbBlockage_create $block [expr {$slice_left - $keepout}] $channel_bottom [$core xMax] $channel_top]
$blockage setSoft
puts "middle_channel.tcl: soft blockage from y [expr {$channel_bottom / double($dbu)}] to [expr {$channel_top / double($dbu)}] um"
