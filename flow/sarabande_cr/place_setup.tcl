source $::env(TOP_DIR)/middle_channel.tcl
source $::env(TOP_DIR)/strip_registers.tcl
