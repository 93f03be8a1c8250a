source [file join [file dirname [info script]] check_flat_load.tcl]

# ANNOTATION
# A driver whose net has no load has nothing to annotate, such as an unread
# input port, so only loaded drivers count.
report_parasitic_annotation -report_unannotated > $check_report.annotation
set handle [open $check_report.annotation]
set unloaded 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count]} {
    puts "ANNOTATION_COUNT $count"
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $driver] == 1 && [llength $net] == 1 && [llength $loads] == 0} {
    incr unloaded
  } else {
    puts "UNANNOTATED $name"
  }
}
close $handle
puts "UNLOADED $unloaded"

# SLACK
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $check_report.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > $check_report.hold

# RESET COPIES
# The worst setup slack from each reset register of the top (the column
# stages, the copies of the top's units and the command bus's stages), which
# drive the synchronous resets across the die. Reported, not judged apart:
# their paths are in the slack above.
foreach reg [all_registers -cells] {
  set name [get_full_name $reg]
  if {![string match *reset_n_q* $name] || [string first / $name] >= 0} continue
  set paths [find_timing_paths -from $reg -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "RESET_COPY $name none"
  } else {
    set path [lindex $paths 0]
    puts [format "RESET_COPY %s %.2f %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# UNTIMED
foreach pin [check_unclocked] {
  puts "UNCLOCKED [get_full_name $pin]"
}
puts "END"
