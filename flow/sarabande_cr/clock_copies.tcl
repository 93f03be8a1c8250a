# COPIES OF CLOCK DRIVERS BESIDE FAR SINKS
# Shared by the first ECO round (eco.tcl) and the hold round (eco_hold.tcl).
# A leaf net whose sinks lie far from its driver has wire-limited edges at
# the far clock pins (up to 193 ps at every corner in run sarabande_cr-1), so
# a larger driver would not help. The net's sinks are split into local
# groups, and each group away from the driver gets a copy of the driver
# beside it, fed from the driver's own inputs, so that every sink keeps the
# same number of stages from the root. A buffer in front of a group instead
# added a stage, and 43.5 ps of clock delay to two port registers, in run
# sarabande_cr-2. top_frame comes from clock_taps.tcl.

# The clock nets (name to STA net) with a register clock pin whose edge, the
# worst over the loaded corners, is over slow_slew ps, or which lies more
# than far database units (x plus y) from the net's driver. The distance
# rule does not depend on the wire that the router gives the net: in run
# sarabande_cr-12, u_out_merge.idle_q[3] sat 69 um from its leaf driver, read
# 50.5 ps at SS on the base route and 62.6 ps at SS (60.389 ps at TT, over
# the 60 ps limit) once the first round had routed the net again.
proc far_clock_nets {block slow_slew far tag} {
  set clock_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    set net [get_nets -of_objects $pin]
    set why ""
    if {$slew ne "" && $slew > $slow_slew} {
      set why [format "edge %.1f ps" $slew]
    }
    # Distances count between cell origins; a slice's clock pin is left to
    # the edge rule, since its cell origin is the slice's corner.
    set db_net [sta::sta_to_db_net $net]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      foreach other [$db_net getITerms] {
        if {![$other isOutputSignal]} continue
        lassign [[$other getInst] getLocation] x0 y0
        lassign [[$iterm getInst] getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance > $far} {
          append why [format " %.1f um from its driver" [expr {$distance / double([$block getDbUnitsPerMicron])}]]
        }
      }
    }
    if {$why ne ""} {
      puts "$tag: [get_full_name $pin], [string trim $why]"
      dict set clock_nets [get_full_name $net] $net
    }
  }
  puts "$tag: [dict size $clock_nets] clock nets reach a sink with an edge over $slow_slew ps or more than [expr {$far / double([$block getDbUnitsPerMicron])}] um from their driver"
  return $clock_nets
}

# Splits the sinks across their wider side until each group spans at most
# span database units in x plus y.
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $span] [split_sinks [lrange $sorted $half end] $span]]
}

proc group_distance {group x y} {
  set sum 0.0
  foreach sink $group {
    set sum [expr {$sum + abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
  }
  return [expr {$sum / [llength $group]}]
}

# Copies the driver of each net in clock_nets beside its far sink groups.
# New cells and nets are named prefix_N and prefix_N_net. Returns the names
# of the nets whose pins changed, as a dict, for routing again.
proc copy_clock_drivers {block clock_nets prefix tag} {
  set dbu [$block getDbUnitsPerMicron]
  set touched [dict create]
  set clone_count 0
  dict for {name net} $clock_nets {
    set db_net [sta::sta_to_db_net $net]
    set driver_iterm {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_iterm $iterm
      }
    }
    if {$driver_iterm eq "" || [llength [$db_net getBTerms]] > 0} {
      puts "$tag: $name has no cell driver of its own, left as it is"
      continue
    }
    set driver [$driver_iterm getInst]
    set sinks {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm $x $y]
    }
    set groups [split_sinks $sinks [expr {20 * $dbu}]]
    # The group nearest the driver stays on it, unless that group too lies
    # more than 20 um away: then every group gets a copy and the driver goes.
    # Left on its driver 80 um away in the middle channel, such a group broke
    # the 60 ps clock-pin limit at TT on 3 pins in run sarabande_cr-4.
    lassign [$driver getLocation] driver_x driver_y
    set groups [lsort -command [list apply {{x y a b} {
      set da [group_distance $a $x $y]
      set db [group_distance $b $x $y]
      expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
    }} $driver_x $driver_y] $groups]
    # A buffer of the frame (root, trunk, branch, tap) always stays, since the
    # tap balance finds the taps by name.
    set keep_driver [expr {[top_frame [$driver getName]]
      || [group_distance [lindex $groups 0] $driver_x $driver_y] <= 20 * $dbu}]
    set copied [expr {$keep_driver ? [lrange $groups 1 end] : $groups}]
    set rule [$db_net getNonDefaultRule]
    foreach group $copied {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      set clone [odb::dbInst_create $block [$driver getMaster] ${prefix}_$clone_count]
      set clone_net [odb::dbNet_create $block ${prefix}_${clone_count}_net]
      incr clone_count
      $clone_net setSigType CLOCK
      if {$rule ne "NULL"} {
        $clone_net setNonDefaultRule $rule
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      [$clone findITerm [[$driver_iterm getMTerm] getName]] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
      $clone setPlacementStatus PLACED
      dict set touched [$clone_net getName] 1
    }
    dict set touched [$db_net getName] 1
    puts "$tag: $name, [llength $sinks] sinks in [llength $groups] groups, [llength $copied] copies of [$driver getName] ([[$driver getMaster] getName])[expr {$keep_driver ? {} : {, driver removed}}]"
    if {!$keep_driver} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $db_net
    }
  }
  return $touched
}
