Trial synthesis
===============

The first synthesis of the whole RTL at full size (8 lanes, 4 beams, 128
pairs, nine SRAMs) ran at SS with LVT, RVT and SLVT cells, registers and
clock gates kept, at RTL commit cb798d9.

.. code-block:: text

   cells 48834
   registers 15821
   area 13415.940
   worst slack -63.7526
   total negative slack -5328.0251

The slack is the synthesis timer's own estimate with ideal clocks and before
any repair. The worst paths were ripple adders in the lane's index stage and
the interpolation, each within a few ps of the period, and the lane's focus
slot decode, which drove 12 pins straight from a flop.

We kept ``NUM_BEAMS`` at 4. The count lies within 3% of the plan's 50,000
placed cells, so nothing was padded or cut, and the specification records it.
A later synthesis with ``-needed_arms`` (four-state values at reset agree
with the RTL) gave 49,772 cells.
