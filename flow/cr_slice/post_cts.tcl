# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that its port delays count from the mean arrival
# at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(CR_SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
