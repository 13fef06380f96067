# CLOCK TREE
# Each SRAM is clocked through the gate in its wrapper. The gate and the
# buffer behind it delay the SRAM clock by about one tree level, so the gate
# taps the tree one level higher than a release SRAM does.
set sram_clock_gates 1
set sram_tap_levels 3

# SCAN ENABLE TREE
# The inferred gates add about 650 test enable pins to scan_en. At 24 loads a
# buffer the upper levels each spanned half the die and left 338 ps edges at
# SS, against a limit of 320, so every level takes 16.
set scan_enable_fanout 16
