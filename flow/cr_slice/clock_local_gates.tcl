set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BRANCH NETS OF THE REGISTER TREE
# Nets that drive only tree buffers, from the slice gate down. A local gate
# hung on one of them loads no register's clock wire.
set root_net [[$::cr_clock_gate findITerm GCLK] getNet]
set branch_nets {}
set frontier [list $root_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set only_buffers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cr_is_tree_buffer $inst] && ![string match clkbuf_macro_* [$inst getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } elseif {![string match clkbuf_macro_* [$inst getName]]} {
        set only_buffers 0
      }
    }
    if {$only_buffers} {
      lappend branch_nets $net
    }
  }
  set frontier $next
}

proc cr_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_local_gates: net [$net getName] has no driver"
}

proc cr_gate_sinks {gate} {
  set sinks {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[cr_is_tree_buffer [$iterm getInst]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# HANG THE LOCAL GATES
# The gate and its own tree take some delay to its registers, measured with
# the gate on the root net. The gate is then hung on the branch net whose
# arrival leaves at least that delay before the mean arrival of the other
# gated registers, the nearest such net counting 0.2 ps per um, and delay
# cells in front of it close the rest. The delay cells stand beside the net's
# driver, so that the net sees one short stub and the last cell drives the
# wire to the gate.
estimate_parasitics -placement
set target [cr_mean_of [dict get [cr_clock_sinks] gated]]
set root_arrival [get_property [cr_sta_pin [cr_driver_pin $root_net]] arrival_max_rise]
foreach name $::cr_local_gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set sinks [cr_gate_sinks $gate]
  $clock_pin connect $root_net
  estimate_parasitics -placement
  set depth [expr {[cr_mean_of $sinks] - $root_arrival}]
  set wanted [expr {$target - $depth}]

  lassign [$gate getLocation] gate_x gate_y
  set best $root_net
  set best_cost [expr {$wanted - $root_arrival}]
  foreach net $branch_nets {
    set driver [cr_driver_pin $net]
    set arrival [get_property [cr_sta_pin $driver] arrival_max_rise]
    if {$arrival > $wanted} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {$wanted - $arrival + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best

  set safe [string map {. _} $name]
  set count [cr_delay_branch $clock_pin $sinks $target clkbuf_${safe}_delay clk_${safe}_delay \
    [[cr_driver_pin $best] getInst]]
  puts [format "clock_local_gates: %s (%d registers, %.1f ps deep) on %s with %d delay cells, mean %.1f ps against %.1f ps" \
    $name [llength $sinks] $depth [$best getName] $count [cr_mean_of $sinks] $target]
}
global_connect
