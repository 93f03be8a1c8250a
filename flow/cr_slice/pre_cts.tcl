set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The tree is routed on M4 to M6 (MIN_CLK_ROUTING_LAYER). The platform's
# clock estimate of 51 ohm/um is that of M2 and M3, so the tree is built for
# M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# CLOCK GATES
# clock_gate.tcl sized and fixed the slice gate beside the clock pin. The
# other gates are local: each stops the clock of one register group.
set ::cr_clock_gate [$block findInst $::env(CR_CLOCK_GATE_INST)]
if {$::cr_clock_gate eq "NULL"} {
  error "pre_cts: no clock gate $::env(CR_CLOCK_GATE_INST)"
}
set gate_master [$::cr_clock_gate getMaster]
if {[$gate_master getName] ne $::env(CR_CLOCK_GATE_CELL)} {
  error "pre_cts: the clock gate is [$gate_master getName], not $::env(CR_CLOCK_GATE_CELL)"
}
set ::cr_local_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $::cr_clock_gate} {
    lappend ::cr_local_gates [$inst getName]
  }
}
if {[llength $::cr_local_gates] != $::env(CR_LOCAL_GATES)} {
  error "pre_cts: expected $::env(CR_LOCAL_GATES) local clock gates, found [llength $::cr_local_gates]"
}
lassign [$::cr_clock_gate getLocation] gate_x gate_y
set dbu [$block getDbUnitsPerMicron]
puts [format "pre_cts: clock gate %s (%s) at %.3f %.3f" [$::cr_clock_gate getName] \
  [$gate_master getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]

# GATED AND UNGATED BRANCHES
# The tree builder gets two root nets: the gate output, and a branch for the
# registers of cr_slice_ctrl that stay on the ungated clock. Its root buffer
# sits beside the gate, so that the clock pin sees two loads within a few um.
# clock_ungated.tcl delays this branch to the gated one after the tree is built.
set clock_net [[$block findBTerm clk_dsp] getNet]
set gated_net [[$::cr_clock_gate findITerm GCLK] getNet]
$gated_net rename clk_dsp_gated
set ungated_net [odb::dbNet_create $block clk_dsp_ungated]
$ungated_net setSigType CLOCK
set ungated_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $::cr_clock_gate && [$iterm isInputSignal]} {
    lappend ungated_loads $iterm
  }
}
foreach iterm $ungated_loads {
  $iterm disconnect
  $iterm connect $ungated_net
}
set root_master [$db findMaster $::env(CR_CLOCK_ROOT_BUFFER)]
set root [odb::dbInst_create $block $root_master clkbuf_ungated]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $ungated_net
$root setLocation [expr {$gate_x + [$gate_master getWidth]}] $gate_y
$root setPlacementStatus PLACED
puts "pre_cts: [llength $ungated_loads] registers on clk_dsp_ungated"

# LOCAL GATES
# A local gate's registers get a tree of their own. Its clock pin leaves the
# gated net, so that it is not clustered with the registers, and is hung on
# the register tree once that is built (clock_local_gates.tcl).
set clock_nets [list clk_dsp_gated clk_dsp_ungated]
foreach name $::cr_local_gates {
  set gate [$block findInst $name]
  [$gate findITerm CLK] disconnect
  lappend clock_nets [[[$gate findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list $clock_nets]]
puts "pre_cts: local clock gates [join $::cr_local_gates {, }]"

# MACRO CLOCK PINS
# The tree builder would give the eight macros a tree of their own, clocked
# apart from the registers. Their clock pins leave the gated net here and are
# hung on the register tree once it is built (clock_macros.tcl).
set ::cr_macro_clock_pins {}
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::cr_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach item $::cr_macro_clock_pins {
  lassign $item name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
if {[llength $::cr_macro_clock_pins] != 12} {
  error "pre_cts: expected 12 macro clock pins on [$gated_net getName], found [llength $::cr_macro_clock_pins]"
}
puts "pre_cts: [llength $::cr_macro_clock_pins] macro clock pins taken off [$gated_net getName]"
