# The black-box slices keep the parameters of their RTL, which OpenSTA cannot
# read in a gate netlist, so they are dropped.
foreach parameter {LANES DATA_BITS lane} {
    setparam -unset $parameter t:cr_slice
}
