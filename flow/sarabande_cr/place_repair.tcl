# The top's reset and statistics nets reach across the die in one cycle, and
# the buffer trees that repair_design gives them cost up to 300 ps. Setup is
# repaired once here, ahead of legalization, and the slews that the repair
# leaves are mended after it. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design
