set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(CR_SCAN_CHAINS)
set max_length $::env(CR_SCAN_MAX_LENGTH)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count > $chains * $max_length} {
  error "scan_stitch: $count scan flops need more than $chains chains of $max_length"
}

# CHAIN ORDER
# Chain c takes the c-th horizontal band of flops from the south, with equal
# counts. It runs east through the north half of its band and back west
# through the south half, so that both ends are near the west edge. Inside a
# half it snakes up and down 5 um wide columns.
set column [expr {5 * $dbu}]
set flops [lsort -integer -index 2 $flops]
set orders {}
for {set c 0} {$c < $chains} {incr c} {
  set band [lrange $flops [expr {$c * $count / $chains}] [expr {($c + 1) * $count / $chains - 1}]]
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach {part direction} [list [lrange $band $half end] increasing [lrange $band 0 [expr {$half - 1}]] decreasing] {
    set keyed {}
    foreach flop $part {
      set index [expr {[lindex $flop 1] / $column}]
      set rank [expr {$index % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
      lappend keyed [list $index $rank [lindex $flop 0]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    foreach item [lsort -$direction -integer -index 0 $keyed] {
      lappend order [lindex $item 2]
    }
  }

  # A chain must not end on the first stage of a synchronizer, whose output
  # would then leave the slice unsynchronized in capture.
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [string match *stage1_q* [[lindex $order $k] getName]]} {incr k -1} {}
  if {$k < 0} {
    error "scan_stitch: chain $c holds only synchronizer first stages"
  }
  if {$k != $last} {
    set tail [lindex $order $k]
    set order [linsert [lreplace $order $k $k] end $tail]
  }
  lappend orders $order
}

# STITCH
# SDFH has only QN, so the chain carries each bit inverted to the next flop.
set c 0
foreach order $orders {
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in\[$c\] or scan_out\[$c\] port"
  }

  # scan_in drives a port buffer beside its pin, which drives the first SI.
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $in_net
  }
  set head_net ""
  foreach iterm [$in_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head_net eq "" || $head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_chain_${c}_head"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head_net
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  [[lindex $order 0] findITerm SI] connect $head_net

  # Links from each QN to the next SI
  for {set k 1} {$k < [llength $order]} {incr k} {
    set previous [lindex $order [expr {$k - 1}]]
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${c}_link_$k"]
      [$previous findITerm QN] connect $net
    }
    [[lindex $order $k] findITerm SI] connect $net
  }

  # The last QN drives a port buffer, which drives scan_out. The RTL ties
  # scan_out low, so the tie cell is removed once nothing else uses it.
  set tail_net [[[lindex $order end] findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_chain_${c}_tail"]
    [[lindex $order end] findITerm QN] connect $tail_net
  }
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $tail_net
  } else {
    set tie_net $out_net
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_chain_${c}_out"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "NULL" && [$tie_net getBTerms] eq ""} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts "scan_stitch: chain $c has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  incr c
}

# Buffers from timing-driven placement and port buffering join the rails here,
# so that the placed database can be checked for unconnected supplies.
global_connect
