# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 with M2 followpins, M5 and M6 straps every 5.4 um, block pins
# on M6 for the top's via stacks.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# CONTEXT CLUSTER
# Each fakeregfile_32x46 draws about 8 mA with both ports clocked every cycle,
# twice the current of a queue macro on a third of its width. Its M4 supply
# pins get an M5 strap pair every 1.08 um instead of every 5.4 um.
define_pdn_grid -name {context} -voltage_domains {CORE} -macro -cells {fakeregfile_32x46} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid {context} -layer {M5} -width {0.12} -spacing {0.42} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {context} -layers {M4 M5}
add_pdn_connect -grid {context} -layers {M5 M6}

# SYMBOL QUEUE
define_pdn_grid -name {queue} -voltage_domains {CORE} -macro -cells {fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {queue} -layers {M4 M5}
