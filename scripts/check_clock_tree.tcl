source [file join [file dirname [info script]] check_flat_load.tcl]

# LATENCY AT EVERY SINK
# Late arrivals of the rising edge, with the SDC's derates, so both figures
# sit about 5% above nominal.
set sinks [check_sinks clk_dsp]
set count 0
set macro_pins 0
set latest -1e30
set earliest 1e30
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-INF" || $arrival eq "INF"} {
    puts "UNCLOCKED [get_full_name $pin]"
    continue
  }
  incr count
  if {[string match "fake*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr macro_pins
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}

puts "SINKS $count $macro_pins"
if {$count > 0} {
  puts "LATEST $latest $latest_pin"
  puts "EARLIEST $earliest $earliest_pin"
}
foreach pin [check_unclocked] {
  puts "UNCLOCKED [get_full_name $pin]"
}
puts "END"
