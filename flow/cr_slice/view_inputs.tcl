# INPUT LIMITS OF THE SLICE'S TIMING VIEWS
# The slice's SDC assumes that each data input is driven from beside its pin
# (a BUFx4 driving cell). write_timing_model turns the input constraints into
# scalars at the port's edge, so a top that drives a slice pin over a long
# wire sees none of the slower edge: run sarabande_cr-4 drove 854 of 1,488
# slice input pins with edges over 60 ps at SS (36 over 320 ps), and the slice
# inputs' setup read 68 to 119 ps better in the views than flat across the
# hierarchy, while sign-off's slew check never reached those pins, since the
# views carried no limit.
#
# Each data input pin now carries the kit's 320 ps slew limit as
# max_transition, which the top's ECO and sign-off's slew check hold the top
# to. The constraints stay those of an ideal edge. Two other forms were tried
# on the top to global routing: a 60 ps limit (the top's placement added
# 1,837 more buffers in its 10 um channels, cells drifted up to 250 um from
# their nets, and setup at global routing fell from +15.1 to -573.5 ps), and
# constraints written at a 60 ps edge (11.7 to 21.6 ps more setup at SS) with
# the 320 ps limit (-288.2 ps at global routing). Edges between an ideal one
# and 320 ps are seen by the flat timing check only, and the top's flow reads
# copies without the limits up to its ECO (flow/sarabande_cr/flow_views.py).
set ::cr_view_input_slew 320.0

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
