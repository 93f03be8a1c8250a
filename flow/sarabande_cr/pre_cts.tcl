# CLOCK WIRES
# Clock nets are routed on M5 to M7 (MIN_CLK_ROUTING_LAYER), and the trunk
# along the middle channel on M6. The platform's clock estimate of 51 ohm/um
# is that of M2 and M3, so the tree is built for M6.
set_wire_rc -clock -layer M6

# The flow sources this file inside a procedure, and the procedures below
# share these variables.
global block db dbu core_x core_y slice_width column_width channel south_top north_bottom

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set slice_master [$db findMaster cr_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set column_width $::env(TOP_COLUMN_WIDTH)
set channel $::env(TOP_CHANNEL_WIDTH)
set strip $::env(TOP_STRIP_HEIGHT)
set trunk_master [$db findMaster $::env(TOP_CLOCK_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(TOP_CLOCK_TAP_BUFFER)]

# FLOORPLAN BANDS
# Column c spans its slices and the vertical channel west of them. The
# strips lie outside the two slice rows, the middle channel between them.
proc top_column_x {c} {
  global core_x column_width slice_width channel
  return [expr {$core_x + $column_width + $c * ($slice_width + $channel)}]
}
set south_top [expr {$core_y + $strip}]
set north_bottom [expr {$core_y + $strip + 2 * $slice_height + $channel}]
global trunk_y
set trunk_y [expr {$core_y + $strip + $slice_height + $channel / 2.0}]

proc top_place {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The root, trunk, branch, slice and tap buffers form the frame of the tree,
# which clock_taps.tcl tells apart from the cells that the tree builder adds
# by these names (top_frame).
proc top_buffer {name master input_net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  top_place $inst $x $y
  return $inst
}

# STRIP CLOCK GATES
# Each gate of the north strip is sized up and moved to the middle of the 132
# registers it clocks, so that its tree is short.
set gate_master [$db findMaster $::env(TOP_CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
    incr count
  }
  $inst swapMaster $gate_master
  top_place $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "pre_cts: gate %s with %d registers at %.1f %.1f" [$inst getName] $count \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# TRUNK
# A root buffer beside the port, then one repeater at the middle of each
# vertical channel crossing, east along the middle channel.
set clock_net [[$block findBTerm clk_dsp] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
set root [top_buffer clkroot $trunk_master $clock_net [expr {$core_x + 1.0}] $trunk_y]
set upstream [[$root findITerm Y] getNet]
# Each repeater drives the next and two branch buffers beside it: one feeds
# the taps of the column's own groups, the other the taps of its two slices,
# so that the trunk stays lightly loaded. With the slice taps beside the
# slice pins on the repeater itself, the 135 um of wire to them slowed each
# trunk stage by about 11 ps, and raised the balance target by 41 ps to
# 565.4 ps at placement (the first trial of run sarabande_cr-4).
set branch {}
set slice_branch {}
for {set c 0} {$c < 4} {incr c} {
  set x [expr {[top_column_x $c] - $channel / 2.0 - 1.0}]
  set repeater [top_buffer clktrunk_$c $trunk_master $upstream $x $trunk_y]
  set upstream [[$repeater findITerm Y] getNet]
  set branch_buffer [top_buffer clkbranch_$c $trunk_master $upstream $x [expr {$trunk_y - 1.08}]]
  lappend branch [[$branch_buffer findITerm Y] getNet]
  set slice_buffer [top_buffer clkslices_$c $trunk_master $upstream $x [expr {$trunk_y + 1.08}]]
  lappend slice_branch [[$slice_buffer findITerm Y] getNet]
}

# GROUPS
# Every sink of clk_dsp joins one group: a slice, the west column, or for
# each column its clock gates, north strip, south strip, or the channels
# above or below the trunk.
proc top_sink_group {iterm} {
  global core_x column_width slice_width channel south_top north_bottom trunk_y dbu
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$master eq "cr_slice"} {
    regexp {(\d+)$} [$inst getName] -> index
    return [list slice $index]
  }
  if {$x < [top_column_x 0] - $channel} {
    return [list west 0]
  }
  set c [expr {int(($x - [top_column_x 0] + $channel) / ($slice_width + $channel))}]
  set c [expr {min(max($c, 0), 3)}]
  if {[string match ICG* $master]} {
    return [list gate $c]
  }
  if {$y >= $north_bottom} {
    return [list north $c]
  }
  if {$y <= $south_top} {
    return [list south $c]
  }
  # The channels between the strips are split at the trunk, since a tree
  # over a whole vertical channel (230 um) reached its far sinks 40 ps after
  # its mean at placement and 60 ps after it once routed, with a leaf net
  # along the channel (run sarabande_cr-3, clktap_middle_2).
  if {$y >= $trunk_y} {
    return [list upper $c]
  }
  return [list lower $c]
}

set groups [dict create]
foreach iterm $sinks {
  lassign [top_sink_group $iterm] kind c
  dict lappend groups ${kind}_$c $iterm
}

# TAPS
# Each group hangs on its column's branch through a tap buffer, placed at
# the middle of its sinks, and a slice's tap on the column's slice branch,
# placed beside the slice's clock pin. The tree builder grows each group's tree
# below its tap, and clock_balance.tcl delays the taps to one arrival.
# One tap in the middle channel for both slices of a column drove their pins
# over 67.5 um of M3 each, since global routing keeps the clock layers only
# above the leaves, and a slice pin is a leaf: the far slice of each pair was
# clocked 25 to 32 ps after the near one, which had a copy of the tap beside
# its pin from the ECO (run sarabande_cr-3). The tap beside the pin moves
# that wire above the tap, onto the clock layers.
set tap_nets {}
dict for {group iterms} $groups {
  lassign [split $group _] kind c
  if {$kind eq "slice"} {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {[$box xMin] / double($dbu) - [$tap_master getWidth] / double($dbu) - 1.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set sum_y [expr {$sum_y + $y / double($dbu)}]
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
  }
  if {$kind eq "slice"} {
    set tap [top_buffer clktap_$group $tap_master [lindex $slice_branch [expr {$c % 4}]] $x $y]
  } else {
    set tap [top_buffer clktap_$group $tap_master [lindex $branch $c] $x $y]
  }
  set tap_net [[$tap findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  # A slice tap drives its clock pin directly
  if {$kind ne "slice"} {
    lappend tap_nets [$tap_net getName]
  }
  puts [format "pre_cts: tap %-10s %5d sinks at %6.1f %6.1f" $group [llength $iterms] $x $y]
}

# TREE NETS
# Nets behind the strip clock gates, and cfg_clk, are listed too, since the
# tree builder grows only the nets it is given.
# The gated nets are renamed, since the tree builder cannot find names that
# hold escaped brackets.
set gated_nets {}
foreach net [$block getNets] {
  if {[regexp {g_slice\\?\[(\d)\\?\]\.strip_clk$} [$net getName] -> index]} {
    $net rename clk_dsp_strip_$index
    lappend gated_nets clk_dsp_strip_$index
  }
}
# The builder otherwise clusters the strips' sinks by its buffers' max cap,
# and a south strip leaf took 39 to 43 sinks over 90 to 124 um, with edges up
# to 65 ps at placement, which the first ECO round then split into early
# copies (run sarabande_cr-11: port skew 97.6 ps).
set cfg_net [[$block findBTerm cfg_clk] getNet]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -sink_clustering_size 20 -sink_clustering_max_diameter 40 -clk_nets [list [concat $tap_nets $gated_nets [$cfg_net getName]]]]
puts "pre_cts: [llength $tap_nets] tap nets, [llength $gated_nets] gated strip nets and [$cfg_net getName]"
