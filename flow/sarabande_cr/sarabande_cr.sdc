source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode in SIGNOFF_MODE. The implementation flow sets
# SDC_MODE to implement, which is func with scan_en and test_mode left free so
# that shift paths get hold repair as well.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift implement}} {
    error "sarabande_cr.sdc: unknown mode $sdc_mode"
}

# CLOCKS
set dsp_period 941
set cfg_period 8000
if {$sdc_mode eq "shift"} {
    set dsp_period 10000
    set cfg_period 10000
}
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode holds scan and test mode off: clock gates follow their
# enables and resets pass through their synchronizers.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds scan_en and test_mode high: every clock gate is open and
# the reset synchronizers are bypassed while the chains shift.
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The equalizer bank, the demapper and the register master drive and load
# the pins like a mid-size buffer and about 15 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CLK_DSP INTERFACE
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 375 [get_ports in_*]
set_input_delay {*}$dsp_outside -min 0 [get_ports in_*]
set_output_delay {*}$dsp_outside -max 470 [get_ports out_*]
set_output_delay {*}$dsp_outside -min 0 [get_ports out_*]

# CFG_CLK INTERFACE
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 4000 [get_ports -filter "direction == input" reg_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" reg_*]
set_output_delay {*}$cfg_outside -max 4000 [get_ports -filter "direction == output" reg_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" reg_*]

# SCAN PORTS
# The chains shift only in shift mode, where the tester gives each scan port
# a tenth of the period outside. Functional mode keeps the same share, since
# the scan inputs still reach SI pins whose checks do not depend on scan_en.
# Chain 33 holds the cfg_clk flops, every other chain clk_dsp flops.
set cfg_scan_in [get_ports {scan_in[33]}]
set cfg_scan_out [get_ports {scan_out[33]}]
set dsp_scan_in [lsearch -all -inline -not [get_ports scan_in*] $cfg_scan_in]
set dsp_scan_out [lsearch -all -inline -not [get_ports scan_out*] $cfg_scan_out]
# The flow repairs the scan inputs' hold with 15 ps more than sign-off asks.
# A chain's first flop can sit 50 ps behind the mean arrival that the budget
# counts from, and that mean moves by some ps between views: flat, over the
# slices' registers as well, it came 3.4 ps earlier at FF than in the top's
# own sign-off, which left shift-mode hold at -2.41 ps on scan_in[32] where
# the top's own read +1.0 ps (run sarabande_cr-2).
set scan_hold_margin [expr {$sdc_mode eq "implement" ? 15 : 0}]
set_input_delay {*}$dsp_outside -max [expr {0.1 * $dsp_period}] $dsp_scan_in
set_input_delay {*}$dsp_outside -min [expr {-$scan_hold_margin}] $dsp_scan_in
set_output_delay {*}$dsp_outside -max [expr {0.1 * $dsp_period}] $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.1 * $cfg_period}] $cfg_scan_in
set_input_delay {*}$cfg_outside -min [expr {-$scan_hold_margin}] $cfg_scan_in
set_output_delay {*}$cfg_outside -max [expr {0.1 * $cfg_period}] $cfg_scan_out
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_out

# scan_en and test_mode are constant in both sign-off modes. The flow's own
# mode bounds them to one shift cycle instead, so that they are neither left
# unconstrained nor given a fast tree that no mode needs.
if {$sdc_mode eq "implement"} {
    set_input_delay {*}$dsp_outside -max [expr {0.1 * $dsp_period}] [get_ports {scan_en test_mode}]
    set_input_delay {*}$dsp_outside -min 0 [get_ports {scan_en test_mode}]
    set_max_delay 9000 -from [get_ports {scan_en test_mode}]
}

# RESETS
# Both resets are asserted asynchronously into the clear of their two-flop
# synchronizers. The bound keeps the assertion within one period of the
# synchronizer clock, and removal needs no hold because release is resampled.
set_max_delay -ignore_clock_latency -from [get_ports rst_dsp_n] $dsp_period
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
set_false_path -hold -from [get_ports cfg_rst_n]

# The slice views time rst_n with an ideal edge at the pin. Flat, the column
# reset copies reached the first register behind the pin 48 to 53 ps later
# than the views showed (run sarabande_cr-11), so the flow gives these paths
# 60 ps less time. Sign-off's modes keep the full period.
if {$sdc_mode eq "implement"} {
    set_max_delay [expr {$dsp_period - 60}] -to [get_pins u_slice_*/rst_n]
}

# REGISTER PORT CROSSING
# cr_regs and the DSP side exchange a four-phase request and acknowledge, each
# through a two-flop synchronizer, plus the busy level. Address, write data
# and read data are held stable from before their qualifier is raised until
# it is seen, so every path between the clocks is bounded to one clk_dsp
# period, less than the two synchronizer stages that any qualifier passes.
# Hold does not apply across the asynchronous boundary.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk_dsp] 941
set_max_delay -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks cfg_clk] 941
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks cfg_clk]
