source [file dirname [info script]]/spare_base.tcl

# OUTLINE
# A rectangle whose width follows from the starting utilization. The core is
# 1.08 um plus whole 2.16 um steps high, so that the banks flush with either
# edge start on M4 tracks.
set outline rectangle
set core_height 119.88
set core_utilization 0.65
set utilization_band {63 67}
set die_area_limit 24600

# BANK ROWS
# Each row holds two facing pairs, flush with the west and east edges. The
# gap between the pairs carries the ingress under the stream pins in the
# north row, and the control, the window memory and the APB pins in the
# south row.
set window_offset 18.36                 ;# from the south gap's east end to the window memory's east edge

# PINS
set stream_pin_share 0.5                ;# part of the north gap, from its west end, for the stream pins

# SPARE CELLS
# The L's 30 um grid gives the rectangle 24 clusters, 0.8 % of the cells, so
# the pitch is narrowed to give five bands of rows and about 1 %.
set spare_pitch 26.0

# REGION DENSITY
# No region of the rectangle may start above this, in percent, after
# placement. The middle band, the densest, was budgeted at 63.5%.
set region_limit 75
