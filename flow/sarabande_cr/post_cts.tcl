# BALANCE
set_propagated_clock [all_clocks]
source $::env(TOP_DIR)/clock_summary.tcl
source $::env(CLOCK_SIZING_TCL)
source $::env(TOP_DIR)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
top_clock_summary balanced

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that its port delays count from the mean arrival
# at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# REPAIR
# Every input port has a minimum delay of zero at the mean arrival, and its
# register sits on a branch of its own about 300 ps from the root, so the
# derates alone take about 30 ps of hold at FF. The platform bars the xp
# cells, the HB delay cells among them. They are freed for this repair, so
# that one delay cell does the work of three or four buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
