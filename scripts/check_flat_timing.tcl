source [file join [file dirname [info script]] check_flat_load.tcl]

# ANNOTATION
report_parasitic_annotation -report_unannotated > $check_report.annotation

# SLACK
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $check_report.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 > $check_report.hold

# UNTIMED
foreach pin [check_unclocked] {
  puts "UNCLOCKED [get_full_name $pin]"
}
puts "END"
