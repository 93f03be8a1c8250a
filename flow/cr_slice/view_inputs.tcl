# INPUT EDGES OF THE SLICE'S TIMING VIEWS
# The slice's SDC assumes that each data input is driven from beside its pin
# (a BUFx4 driving cell). write_timing_model turns the input constraints into
# scalars at the port's edge, so a top that drives a slice pin over a long
# wire sees none of the slower edge: run sarabande_cr-4 drove 854 of 1,488
# slice input pins with edges over 60 ps at SS (36 over 320 ps), and the slice
# inputs' setup read 68 to 119 ps better in the views than flat across the
# hierarchy, while sign-off's slew check never reached those pins, since the
# views carried no limit.
#
# The views are written with a 60 ps edge at every data input for late paths
# (setup) and an ideal edge for early paths (hold), and each data input pin
# carries the kit's 320 ps slew limit as max_transition, which the top's
# repair and sign-off's slew check then hold it to. A 60 ps limit on the pins
# was tried first: the top's placement added 1,837 more buffers in its 10 um
# channels, cells drifted up to 250 um from their nets, and setup at global
# routing fell from +15.1 ps (run sarabande_cr-4) to -573.5 ps. Edges between
# 60 and 320 ps are therefore seen only by the flat timing check.
set ::cr_view_input_edge 60.0
set ::cr_view_input_slew 320.0

proc cr_view_input_edges {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk_dsp"} {
      lappend inputs $port
    }
  }
  set_input_transition -max $::cr_view_input_edge $inputs
  set_input_transition -min 0 $inputs
}

# Adds the limit to each input pin of a written Liberty view except the clock
proc cr_view_input_limits {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
      if {$pin ne "clk_dsp"} {
        lappend out "${indent}max_transition : $::cr_view_input_slew;"
        incr count
      }
      set pin ""
    } else {
      set pin ""
    }
  }
  if {$count == 0} {
    error "views: no input pin found in $path"
  }
  set handle [open $path w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "views: max_transition %.1f ps on %d input pins of %s" $::cr_view_input_slew $count [file tail $path]]
}
