# HAND-OFF VIEWS OF THE TOP
# A timing model of the routed top at one corner, and at the slow corner its
# abstract. The ECO variant's final database is read with sign-off's
# extraction of it. With several corners loaded, write_timing_model gives the
# fast view the slow delays, so each corner has a session of its own.
foreach name {VIEW_CORNER VIEW_DIR VIEW_SPEF} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_SLICE_TYPICAL_LIB)] }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional mode with the tree built. The port budgets count from the mean
# arrival, which needs the parasitics, and loads set after a SPEF are timed
# wrongly until it is read again, so SDC and SPEF are read twice, as in the
# ECO. The SDC gives every input a driving cell, which write_timing_model
# would add to every arc, so the inputs are then given an ideal drive.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_drive 0 [all_inputs]

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sarabande_cr_$corner $views/sarabande_cr_$corner.lib
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/sarabande_cr.lef
}
