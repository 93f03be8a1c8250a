source $::env(SCRIPTS_DIR)/load.tcl

# LATEST TREE
# The final database is read with its extracted parasitics, one SPEF for
# each corner. Before that the tree is read with placement estimates and the
# clock wires of the tree plan.
set results $::env(RESULTS_DIR)
if {[file exists $results/6_final.odb] && [file exists $results/6_final.spef]} {
  set stage 6_final
} elseif {[file exists $results/4_cts.odb]} {
  set stage 4_cts
} else {
  error "clock_report: no database with a clock tree in $results"
}
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_final.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The timing graph must exist before pin arrivals are read.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(CR_FLOW_DIR)/clock_groups.tcl
cr_clock_summary $stage
