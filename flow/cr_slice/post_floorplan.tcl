source $::env(CR_FLOW_DIR)/macros.tcl
source $::env(CR_FLOW_DIR)/scan_swap.tcl
