# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 with M2 followpins, M5 straps every 1.35 um and M6 straps every
# 2.7 um, block pins on M6 for the top's via stacks. M5 is this dense because
# most of the drop is in the M1 rails between M5 straps (runs/cr_slice-2.rst).
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.555} -pitch {1.35} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {1.062} -pitch {2.7} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# CONTEXT CLUSTER
# Each fakeregfile_32x46 draws about 8 mA with both ports clocked every cycle,
# twice the current of a queue macro on a third of its width. Its M4 supply
# pins get a wide M5 strap pair every 1.08 um.
define_pdn_grid -name {context} -voltage_domains {CORE} -macro -cells {fakeregfile_32x46} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid {context} -layer {M5} -width {0.312} -spacing {0.228} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {context} -layers {M4 M5}
add_pdn_connect -grid {context} -layers {M5 M6}

# SYMBOL QUEUE
# The halo stays inside the rows halo (1.08 um). At 2.0 um the first two rows
# above each stack got no vias to the straps over 18 um.
define_pdn_grid -name {queue} -voltage_domains {CORE} -macro -cells {fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {queue} -layers {M4 M5}
