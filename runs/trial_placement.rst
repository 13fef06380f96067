Trial placement
===============

The trial netlist of cb798d9 was placed on the L-shaped floorplan with scan
flops swapped in and the 32 chains stitched by location. Clocks were ideal
with no latency before the tree, with the 30 ps setup uncertainty and 5%
derates on cells and nets (10% on the typical-only SRAM views).

.. code-block:: text

   Floorplan: die 251.424 x 156.600 um, box 247.104 x 154.440 um (1.6:1)
   quarter        area_um2  cells_um2 macros_um2  percent
   north-west       9540.7     2320.7     2809.0     53.1
   south-west       9540.7     4428.6       87.8     47.0
   south-east       9540.7     2546.9     2809.0     56.1
   worst slack max 13.4

The worst path ran from a lane's sample base to its beat decision, a ripple of
about 16 full adders, followed by the 13x12 multipliers in the corner (+14 ps)
and the reduction adder (+36 ps). The target for this stage was a worst slack
no worse than -50 ps, so the placed trial netlist met it with room. The
floorplan check passed 62 of 62 items and failed, as intended, on a copy of
the DEF with bank 5 turned to R180.

The box had to grow from 153.46 um to 154.44 um in height so that four banks,
two 20 um channels and a tap strip fit in an arm, so the floorplan started at
51.3% instead of 52%.
