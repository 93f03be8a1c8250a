# CLOCK WIRES
# The trunk runs along the middle channel on M4 to M6. The platform's clock
# estimate of 51 ohm/um is that of M2 and M3, so the tree is built for M5.
set_wire_rc -clock -layer M5

# SLICE INSERTION
# The tree builder balances each slice clock pin against the top's registers
# with the slice's own insertion delay, read from the min and max clock tree
# paths of its Liberty view.
foreach inst [get_cells -filter "ref_name == cr_slice"] {
    puts "pre_cts: slice [get_full_name $inst]"
}
