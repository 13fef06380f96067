# CLOCK TREE
# Each SRAM is clocked through the gate in its wrapper, which with the buffer
# behind it delays the SRAM clock by 41 to 44 ps at FF. Three levels above
# the nearest leaf left the SRAM clocks 20 to 67 ps ahead of their registers
# at SS and 184 hold buffers on the SRAM inputs. Four levels, or the top of
# the tree where it is nearer, put them 70 to 101 ps ahead, with 26 hold
# buffers left and the bank read stage at 157 ps or more.
set sram_clock_gates 1
set sram_tap_levels 4

# SCAN ENABLE TREE
# Every clock gate's test enable is on scan_en. With 659 gates and 24 loads a
# buffer the upper levels each spanned half the die and left 338 ps edges at
# SS, against a limit of 320, so every level takes 16.
set scan_enable_fanout 16
