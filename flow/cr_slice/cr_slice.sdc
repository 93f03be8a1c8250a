# MODE
# signoff sets SIGNOFF_MODE to func or shift. The implementation flow sets
# nothing and gets the flow mode, which is the functional clock with scan_en
# and test_mode left free, so that shift paths also get hold repair.
set cr_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set cr_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set cr_mode $::SIGNOFF_MODE
}
if {$cr_mode ni {flow func shift}} {
  error "cr_slice.sdc: unknown mode '$cr_mode'"
}

# CLK_DSP
set cr_period [expr {$cr_mode eq "shift" ? 10000.0 : 941.0}]
create_clock -name clk_dsp -period $cr_period [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 10 [get_clocks clk_dsp]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# TEST CONTROLS
if {$cr_mode eq "func"} {
  # The tester holds scan_en and test_mode low in functional mode.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$cr_mode eq "shift"} {
  # In shift mode scan_en selects the scan inputs and test_mode opens the slice clock gate.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
# Every slice input is driven by a top register or repeater within a few um of
# the pin, and every output sees one repeater input plus about 15 um of wire.
# The timing views are written without the driving cell (views.tcl sets
# cr_slice_views), because write_timing_model would add its delay to every arc.
if {![info exists ::cr_slice_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the slice registers, so the
# top can balance its strips against the slice tree.
source /opt/signoff/sdc.tcl
set cr_outside [at_mean_arrival clk_dsp]

# North and south edges. The top's strip registers reach the far row of slices
# over about 130 um of M7 (strip, one slice, one channel), so the top gets 60%
# of the cycle and the slice keeps 348 ps at 941 ps for one buffer and a
# register beside the pin.
set cr_north_in [get_ports {in_valid in_data[*] in_sc[*] in_pilot}]
set cr_edge_out [get_ports {out_data[*] out_sc[*] out_pilot in_enable}]
set_input_delay {*}$cr_outside -max [expr {0.60 * $cr_period}] $cr_north_in
set_input_delay {*}$cr_outside -min 0 $cr_north_in
set_output_delay {*}$cr_outside -max [expr {0.60 * $cr_period}] $cr_edge_out
set_output_delay {*}$cr_outside -min 0 $cr_edge_out

# West edge command bus and status. The last command-bus stage and the status
# registers sit in the channel beside the slice, at most about 60 um away.
set cr_command_in [get_ports {cmd_valid cmd_write cmd_addr[*] cmd_wdata[*]}]
set cr_status_out [get_ports {rsp_valid rsp_rdata[*] clock_on locked[*] evt_block evt_pilot evt_slip evt_lock_loss evt_flags[*]}]
set_input_delay {*}$cr_outside -max [expr {0.50 * $cr_period}] $cr_command_in
set_input_delay {*}$cr_outside -min 0 $cr_command_in
set_output_delay {*}$cr_outside -max [expr {0.50 * $cr_period}] $cr_status_out
set_output_delay {*}$cr_outside -min 0 $cr_status_out

# West edge reset and test controls. rst_n and scan_en reach every register of
# the slice through a buffer tree, so they leave the slice 70% of the cycle.
set cr_wide_in [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$cr_outside -max [expr {0.30 * $cr_period}] $cr_wide_in
set_input_delay {*}$cr_outside -min 0 $cr_wide_in

# Scan chain ends. They are wired straight to the top's scan ports.
set cr_scan_in [get_ports {scan_in[*]}]
set cr_scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$cr_outside -max [expr {0.30 * $cr_period}] $cr_scan_in
set_input_delay {*}$cr_outside -min 0 $cr_scan_in
set_output_delay {*}$cr_outside -max [expr {0.30 * $cr_period}] $cr_scan_out
set_output_delay {*}$cr_outside -min 0 $cr_scan_out
