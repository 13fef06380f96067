Compact floorplan
=================

The compact derivative is the line-start change's source laid out in a
rectangle (``make compact``, results in ``build/pnr_compact/``). The
floorplan stage takes the outline from ``flow/compact.tcl`` and derives the
width from the netlist. Figures below come from the layout built at commit
811c35c (stage logs in ``build/pnr_compact/logs/``), whose whole flow, from
floorplan to the final GDS, took about 5 minutes on 8 threads.

Outline
-------

The core height is fixed at 119.88 um, 1.08 um plus 55 steps of 2.16 um, so
the banks flush with the north and the south edge both start on M4 tracks.
The width follows from 65% of the floorplan area, snapped up to 0.432 um:

.. code-block:: text

   Floorplan: cells 8026.9 um2 (16746 flops, scan growth 1220.8 um2), macros 5705.7 um2
   Floorplan: spares 59.0 um2 (34 clusters), rectangular core 23097.5 um2 of 192.672 x 119.880 um, starting at 65.0 %
   Floorplan: die 196.992 x 122.040 um, 24040.9 um2 against a limit of 24600 um2
   Floorplan: die 196.992 x 122.040 um, rectangle, 1084 rows, 3353 taps

The spare area is an estimate at one cluster for each 26 um square of core;
placement then found 29 free grid points (50.3 um2). The die is 2.3% under
its limit of 24,600 um2, against 40,465 um2 for the L's box.

Bank rows
---------

Each bank row holds two facing pairs flush with the west and east edges, a
20 um channel between the banks of a pair, and a gap of 85.28 um between the
pairs. The banks are placed as in the L's arms (MY, R0, MY, R0 north and R180,
MX, R180, MX south), so every ``rd_out`` faces the middle band, which is
33.72 um high across the full width:

.. code-block:: text

   Floorplan: bank 0 g_lane\[0\].u_lane.u_bank.u_ram at (2.160, 78.960) MY
   Floorplan: bank 1 g_lane\[1\].u_lane.u_bank.u_ram at (39.008, 78.960) R0
   Floorplan: bank 2 g_lane\[2\].u_lane.u_bank.u_ram at (141.136, 78.960) MY
   Floorplan: bank 3 g_lane\[3\].u_lane.u_bank.u_ram at (177.984, 78.960) R0
   Floorplan: bank 4 g_lane\[4\].u_lane.u_bank.u_ram at (2.160, 1.080) R180
   Floorplan: bank 5 g_lane\[5\].u_lane.u_bank.u_ram at (39.008, 1.080) MX
   Floorplan: bank 6 g_lane\[6\].u_lane.u_bank.u_ram at (141.136, 1.080) R180
   Floorplan: bank 7 g_lane\[7\].u_lane.u_bank.u_ram at (177.984, 1.080) MX

The window memory sits flush south in the south gap, 18.36 um from its east
end, with its pins facing west. The channels keep the L's 60% density cap for
the global placer.

Region budget
-------------

``make compact-unit-area`` gives the synthesis's cell area by unit, each gate
counted with the unit of the nearest register it feeds. With the scan growth
added, the budget of the specification (section The compact derivative,
Density by region) puts the lanes' first stages beside their banks, the
ingress in the north gap, the control and the window memory in the south gap
and the rest in the middle band. Placement followed it
(``build/pnr_compact/reports/4_place_utilization.rpt``; a region's density is
its cells over its area less its macros, taps and spare cells included):

==================  =========  =======  ==============
region              area um2   budget   placed
==================  =========  =======  ==============
each bank channel   845.4      24%      30.4 to 31.9%
north gap           3,587.1    55.2%    59.5%
south gap           3,587.1    58.1%    57.6%
middle band         6,913.1    63.5%    61.5%
core                23,097.5   65.0%    65.7%
==================  =========  =======  ==============

The channels keep the L's 60% cap for the global placer and stay near 31%,
which leaves the banks' pin edges room for their wires.

Pins
----

Stream pins take the west half of the north gap and scan pins its east half.
``psum_in_*`` and ``psum_out_*`` lie on the west and east edges within the
middle band, and the APB pins, ``line_start``, ``rst_n`` and the clocks lie on
the south edge west of ``clk``, which sits at the die's centre. The flow's
floorplan check passed on the placed and the final DEF (pins on their tracks,
0.048 um clear of supply metal, where the floorplan put them).

Global route
------------

The router's global route after the tree left no overflow on any layer
(``build/pnr_compact/logs/6_route.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              360635         55994           15.53%             0 /  0 /  0
   M3              635017        155786           24.53%             0 /  0 /  0
   M4              473246        148318           31.34%             0 /  0 /  0
   M5              594912         72653           12.21%             0 /  0 /  0
   M6              376439         99563           26.45%             0 /  0 /  0
   M7              384720         45936           11.94%             0 /  0 /  0
   Total          2824969        578250           20.47%             0 /  0 /  0

``siamang_rbf_compact_congestion.png`` is the congestion map of the tree
stage's layout, routed globally by the viewer (``make
runs/siamang_rbf_compact_congestion.png``), since the router writes no
picture. The viewer is an older build with its own layer assignment (M2 39%,
M3 36%, M7 0.04%), and it also reads no overflow. The hottest tiles lie in
the middle band west of the centre, where the lanes' logic meets the
apodization.

.. image:: siamang_rbf_compact_congestion.png
