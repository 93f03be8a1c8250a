# MACROS, SIZES, LOCAL GATES AND UNGATED BRANCH
set_propagated_clock [all_clocks]
source $::env(CR_FLOW_DIR)/clock_groups.tcl
source $::env(CR_FLOW_DIR)/clock_macros.tcl
source $::env(CLOCK_SIZING_TCL)
detailed_placement
source $::env(CR_FLOW_DIR)/clock_local_gates.tcl
source $::env(CR_FLOW_DIR)/clock_ungated.tcl
detailed_placement
estimate_parasitics -placement
cr_clock_summary tree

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
estimate_parasitics -placement
cr_clock_summary repaired
