# UNITS
set_cmd_units -time ps -capacitance fF

# LIBERTY
foreach lib $check_libs {
  read_liberty $lib
}

# NETLISTS
if {$check_odb ne ""} {
  read_db $check_odb
  source $check_rc
} else {
  foreach netlist $check_netlists {
    read_verilog $netlist
  }
  link_design $check_top
}

# PARASITICS
# An entry is a SPEF file and the master whose instances it annotates, or no
# master for the top. Each file names its own divider: a flat slice written
# with "|" keeps the slashes in its names.
foreach entry $check_spefs {
  lassign $entry spef master
  set divider "/"
  set handle [open $spef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {$master eq ""} {
    read_spef $spef
    puts "SPEF $spef top"
  } else {
    set instances [get_cells -quiet -hierarchical -filter "ref_name == $master"]
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $spef
    }
    puts "SPEF $spef [llength $instances] $master"
  }
  sta::set_path_divider "/"
}
if {$check_odb ne ""} {
  estimate_parasitics -placement
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $check_mode
read_sdc $check_sdc
set_propagated_clock [all_clocks]

# The macros have a typical view only. The slice SDC derates them by 10%, and
# the top SDC, written for a netlist without them, is given the same here.
foreach macro {fakeregfile_32x46 fakeram7_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode every register behind a clock gate would go untimed. The SE pins
# are set to unknown instead, which times those registers as gated.
if {$check_mode eq "shift"} {
  set gate_pins {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_pins [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
  }
  if {[llength $gate_pins]} {
    set_logic_dc $gate_pins
  }
  puts "NOTE SE of [llength $gate_pins] clock gates set to unknown"
}

# CLOCK SINKS
# Register clock pins and every clock pin of a macro, each with the clock that
# reaches it. Clock gates are nodes of the tree, not sinks.
proc check_sinks {clock} {
  set sinks [all_registers -clock $clock -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock] || [lsearch -exact $sinks $pin] >= 0} {
        continue
      }
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Register clock pins that no clock edge reaches, so their paths go untimed.
proc check_unclocked {} {
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0 || [get_property $pin arrival_max_rise] eq "-INF"} {
      lappend unclocked $pin
    }
  }
  return $unclocked
}
