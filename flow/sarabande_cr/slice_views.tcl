# Only one corner's Liberty is read. With several loaded, write_timing_model
# gives the fast view the slow clock-to-output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLICE_ODB)
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The SDC drives clk_dsp from a buffer, which write_timing_model would add to
# every arc. The clock port is given an ideal edge instead.
set_input_transition 0 [get_ports clk_dsp]
set_clock_latency -source 0 [all_clocks]
source [file join [file dirname [info script]] .. cr_slice view_inputs.tcl]

write_timing_model -library_name cr_slice_$::env(VIEW_CORNER) $::env(VIEW_DIR)/cr_slice_$::env(VIEW_CORNER).lib
cr_view_input_limits $::env(VIEW_DIR)/cr_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cr_slice.lef
}
