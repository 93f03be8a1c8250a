source $::env(SCRIPTS_DIR)/load.tcl

# HOLD ROUND ON THE ROUTED AND EXTRACTED TOP (SETUP FIRST)
# The second ECO round (eco_finish.tcl) repairs hold on a mix of parasitics:
# routed nets carry the first round's extraction and the nets that it edits
# a placement estimate. But after its channel buffers it reads the first
# round's SPEF once more, and that puts back the whole routed section of a
# net whose loads a repair buffer took over before. In run sarabande_cr-7
# its repair buffered the output of u_stats.count_event_q[0][15], which ran
# 107 um to two logic loads and 10 um to the scan input of
# u_stats.count_q[1][247], with a buffer next to the flop (wire13368); read
# again, the flop's output net kept 15.8 fF of wire where 0.5 fF is left,
# the round saw hold met by 8 ps or more, and sign-off found the scan input
# at -12.16 ps at FF. Timed on the final database at FF, the same endpoint
# reads +17.71 ps with the first round's SPEF and -12.16 ps with the final
# one.
#
# This round starts from the second round's final database and the flow's
# extraction of it, so every net carries its routed parasitics. It repairs
# setup with the second round's 10 ps margin, then hold with its 8 ps margin
# and no loss of setup, and does not read the SPEF again after its edits:
# the resizer estimates each net that it edits from placement. The new and
# resized cells are legalized beside locked neighbours and only their nets
# are routed again.
#
# Setup is repaired here as well: the second round saw setup met by 15.3
# ps or more after its repair, and its routed result signed off at +0.94 ps
# (+2.35 ps after this round's hold repair alone) on the output scan_out[12]
# (run sarabande_cr-7), whose top part is a chain of ten buffers, four of
# them BUFx3 driving 12 to 17 fF of wire. Flat across the hierarchy that
# output missed by -3.21 ps, 5.56 ps below the slice view (make
# check-flat-timing).
set eco_final $::env(TOP_ECO_FINAL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_final/6_final.odb
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS, as in eco_finish.tcl: the SDC once more after the SPEF, since
# loads set after a SPEF are timed wrongly
set spef $::env(RESULTS_DIR)/6_eco_finish.spef
file copy -force $eco_final/6_final.spef $spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# INPUT HOLD MARGIN
# The budget of the in_* ports counts from the register nearest the mean
# clock arrival. Flat across the hierarchy that mean takes in the slices'
# registers too: at FF its reference register was clocked 6.5 ps earlier
# than the top's own (302.5 against 309.0 ps), and in_data[965] to
# u_in_dist.g_slice[7].data_q[69] met hold by +4.809 ps in the top's
# sign-off and missed by -1.75 ps flat (make check-flat-timing, run
# sarabande_cr-12). This round times those inputs 7 ps earlier at hold,
# which leaves the sign-off SDC as it is.
set_input_delay {*}$::dsp_outside -min -7 [get_ports in_*]

source $::env(TOP_DIR)/eco_common.tcl
source $::env(TOP_DIR)/clock_taps.tcl
source $::env(TOP_DIR)/clock_copies.tcl
eco_summary 6_eco_hold before

# REPAIR
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CLOCK SINKS WITH SLOW EDGES OR FAR FROM THEIR DRIVER
# The first round marks clock nets on the base route, and its own routing
# can lengthen a leaf net: u_out_merge.idle_q[3], 69 um from its driver, read
# 50.5 ps at SS on the base route and 62.6 ps at SS, 60.389 ps at TT against
# the 60 ps limit, at sign-off (run sarabande_cr-12). This round reads the
# routed result, whose extraction gave the same edges as sign-off's at TT,
# and copies the driver beside any sink whose edge at SS is over 57 ps
# (about 55 ps at TT) or that lies more than 55 um from its driver
# (clock_copies.tcl).
set clock_nets [far_clock_nets $block 57.0 [expr {55 * [$block getDbUnitsPerMicron]}] eco_hold]
set touched [copy_clock_drivers $block $clock_nets eco_hold_clock_clone eco_hold]

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# No buffer removal on the routed database (eco.tcl)
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 8 -setup_margin 0
eco_summary 6_eco_hold repaired

# LEGALIZATION AND ROUTING, as in the other rounds. The database holds the
# slice abstract as written (eco_finish.tcl put its M6 obstruction back), so
# the router keeps off the slice's M6 by the abstract itself.
eco_legalize $block $before
eco_reroute $block $before $touched $::env(TOP_ECO_REPORTS)/6_eco_finish_route_drc.rpt \
  "the second round's route" 6_eco_hold

# RESULTS
# The database is written last, because the stage takes it as the sign that
# the round ran to its end.
file copy -force $eco_final/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
