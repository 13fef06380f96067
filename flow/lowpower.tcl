# CLOCK TREE
# Each SRAM is clocked through the gate in its wrapper, which with the buffer
# behind it delays the SRAM clock by 42 to 48 ps at FF. Every wrapper gate
# hangs on a branch of its own from the clock port, so that no entry loads a
# net of the balanced register tree.
set sram_clock_gates 1
set sram_branch 1

# SCAN ENABLE TREE
# Every clock gate's test enable is on scan_en. With 659 gates and 24 loads a
# buffer the upper levels each spanned half the die and left 338 ps edges at
# SS, against a limit of 320, so every level takes 16.
set scan_enable_fanout 16
