source [file join [file dirname [info script]] check_flat_load.tcl]

# SLICE PINS
set slices [get_cells -hierarchical -filter "ref_name == cr_slice"]
set slice_names [lmap slice $slices { get_full_name $slice }]
puts "SLICES [llength $slices]"
set inputs [get_pins -of_objects $slices -filter "direction == input"]
set outputs [get_pins -of_objects $slices -filter "direction == output"]

proc inside_slice {name} {
  foreach slice $::slice_names {
    if {[string match $slice/* $name]} {
      return 1
    }
  }
  return 0
}

proc path_line {tag path} {
  puts [format "%s %s %.3f %s" $tag [get_full_name [get_property $path endpoint]] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# INTO THE SLICES, VIEW
# Each data input of a view holds its own setup and hold check, so the
# input pin is the endpoint.
set skipped [dict create clock 0 unloaded 0 untimed 0]
if {$boundary_view} {
  set data_pins {}
  foreach pin $inputs {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      dict incr skipped unloaded
    } elseif {[get_property $pin is_clock]} {
      dict incr skipped clock
    } else {
      lappend data_pins $pin
    }
  }
  set ends [dict create]
  foreach path [find_timing_paths -to $data_pins -path_delay $boundary_side -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] $path
  }
  foreach pin $data_pins {
    set name [get_full_name $pin]
    if {![dict exists $ends $name]} {
      dict incr skipped untimed
      continue
    }
    set path [dict get $ends $name]
    puts [format "IN %s %.3f %s %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]] $name]
  }
}

# INTO THE SLICES, FLAT
# Each slice input pin gets a search of its own for the worst path through
# it. The timing graph's pin slacks would be quicker, but they are not the
# slacks of paths: on release 1.0 at SS they read 6.8 ps below on most pins
# of u_slice_1 and 46.6 ps above on u_slice_0/rst_n.
if {!$boundary_view} {
  foreach pin $inputs {
    set name [get_full_name $pin]
    set net [get_nets -quiet $name]
    set loads [expr {[llength $net] == 1 ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    if {[llength $loads] == 0} {
      dict incr skipped unloaded
      continue
    }
    if {[llength [lsearch -all -inline [lmap load $loads { get_property $load is_clock }] 1]]} {
      dict incr skipped clock
      continue
    }
    set path [lindex [find_timing_paths -through $pin -path_delay $boundary_side -group_path_count 1 \
      -endpoint_path_count 1] 0]
    if {$path eq ""} {
      dict incr skipped untimed
      continue
    }
    puts [format "IN %s %.3f %s %s" $name [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
dict for {kind count} $skipped {
  puts "SKIPPED $kind $count"
}

# OUT OF THE SLICES
# The worst path through any slice output to each endpoint. An endpoint in
# a slice is a path from one slice to another, which the input side counts.
foreach path [find_timing_paths -through $outputs -path_delay $boundary_side -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[inside_slice [get_full_name [get_property $path endpoint]]]} {
    path_line ACROSS $path
  } else {
    path_line OUT $path
  }
}
puts "END"
