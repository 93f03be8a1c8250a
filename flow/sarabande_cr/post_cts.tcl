# BALANCE
set_propagated_clock [all_clocks]
source $::env(TOP_DIR)/clock_summary.tcl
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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
