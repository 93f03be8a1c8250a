proc read_lines {path} {
  set handle [open $path r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
read_spef $top_spef
foreach instance [get_cells -filter "ref_name == $slice_master" *] {
  read_spef -path [get_full_name $instance] $slice_spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
read_saif -scope $scope $saif
report_activity_annotation
report_power -digits 6

# POWER OF EVERY CELL
set leaves [get_cells -filter "ref_name != $slice_master" *]
foreach instance [get_cells -filter "ref_name == $slice_master" *] {
  set leaves [concat $leaves [get_cells [get_full_name $instance]/*]]
}
puts "LEAVES [llength $leaves]"
report_power -instances $leaves -digits 6 > $out/instances.txt

# CLOCK NETS
set scene [sta::cmd_scene]
set handle [open $out/clock_nets.txt w]
foreach name [read_lines $clock_pins] {
  set net [get_nets -of_objects [get_pins $name]]
  puts $handle "[$net pin_capacitance $scene max] [$net wire_capacitance $scene max] $name"
}
close $handle

# ENABLES AND MACRO ACCESS PINS
set handle [open $out/enable_activity.txt w]
foreach name [read_lines $activity_pins] {
  puts $handle "[get_property [get_pins $name] activity] $name"
}
close $handle

# REGISTER CLOCK PINS
# OpenSTA takes a clock pin's activity from its clock, so each register's
# other pins are stopped at their measured duty, and what the register still
# draws is the internal power of its clock pin in the same states. Every
# activity is read before any is set, because a set invalidates them all.
set handle [open $out/register_pins.txt w]
set held {}
foreach name [read_lines $register_pins] {
  set pin [get_pins $name]
  lassign [get_property $pin activity] density duty origin
  puts $handle "$density $duty $origin $name"
  if {$origin != "constant"} {
    lappend held $pin $duty
  }
}
close $handle
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set cells {}
foreach name [read_lines $registers] {
  lappend cells [get_cells $name]
}
report_power -instances $cells -digits 6 > $out/registers_held.txt
puts END
