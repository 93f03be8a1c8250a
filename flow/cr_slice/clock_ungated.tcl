set block [ord::get_db_block]
set root [$block findInst clkbuf_ungated]
if {$root eq "NULL"} {
  error "clock_ungated: no clkbuf_ungated (pre_cts.tcl)"
}

# DELAY LINE
# The ungated registers talk to the gated ones and to the context store both
# ways, so their branch is delayed to the mean arrival of the gated registers.
estimate_parasitics -placement
set target [cr_mean_of [dict get [cr_clock_sinks] gated]]
set count [cr_delay_branch [$root findITerm A] [dict get [cr_clock_sinks] ungated] $target \
  clkbuf_ungated_delay clk_dsp_ungated_delay]
puts [format "clock_ungated: %d delay cells, gated mean %.1f ps, ungated mean %.1f ps" \
  $count $target [cr_mean_of [dict get [cr_clock_sinks] ungated]]]
global_connect
