set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP FLOPS
# SDFH has two more pins than DFFHQN, so dbInst swapMaster refuses it. Each
# flop is rebuilt under its own name with the same D, CLK and QN nets. SI is
# left open until the chains are stitched after global placement.
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend others "[$inst getName] ([$master getName])"
  }
}

foreach item $flops {
  lassign $item inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}

puts "scan_swap: [llength $flops] flops now scan flops"
puts "scan_swap: [llength $others] other sequential cells keep their masters"
foreach name $others {
  puts "scan_swap:   $name"
}
