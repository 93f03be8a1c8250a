set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# ONE CORNER
# With several corners loaded, write_timing_model gives the fast view the
# slow clock-to-output, which hides hold misses at the top. The macros have
# one typical Liberty, which every corner reads.
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  typical { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "views: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC is read without its driving cell, which write_timing_model would
# add to every arc (cr_slice_views).
set ::clock_tree_built 1
set ::cr_slice_views 1
read_sdc $::env(CR_SLICE_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] view_inputs.tcl]

# PARASITICS
# The kit has one set of extraction rules, so the three SPEF files hold the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cr_slice_$corner.spef
read_spef $views/cr_slice_$corner.spef

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cr_slice_$corner $views/cr_slice_$corner.lib
cr_view_input_limits $views/cr_slice_$corner.lib
report_checks -path_delay max -digits 1 -format end -group_path_count 3
report_checks -path_delay min -digits 1 -format end -group_path_count 3
report_clock_latency -digits 1

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cr_slice.lef
}
