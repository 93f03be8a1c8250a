# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps exist only in the column, strips and channels, since
# the slices block M1 to M6. M7, M8 and M9 run over the whole die, M7 right
# under M9 so that the signal tracks over the slices lose as little as
# possible, and M9 carries the bumps.
set strap_pitch $::env(TOP_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - 1.6}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $strap_pitch -offset 1.528 -spacing [expr {$strap_pitch / 2.0 - 0.544}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $strap_pitch -offset 1.0 -spacing $strap_spacing
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $strap_pitch -offset 1.0 -spacing $strap_spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The generated via arrays above M6 break the cut spacing of the rule deck
# (0.045 um on V6 and V7, 0.097 um on V8), so their cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# Each slice offers its M6 straps as pins, joined to the M7 straps above it
define_pdn_grid -name slice -macro -cells cr_slice -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
