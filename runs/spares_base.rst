Spare-cell base
===============

The base is release 1.3's source laid out again with spare cells
(``make spares``, results in ``build/pnr_spares/``): the derivative's
synthesis, floorplan, pins, macro places, grid and stage settings, and the
spare stage ``flow/spares.tcl``, which the placement stage runs after global
placement when ``flow/spare_base.tcl`` sets ``spare_clusters``. The whole
flow took 5 minutes on 8 threads. Figures below come from that layout
(final DEF sha256 ``a9dcee797dba...``), its sign-off run ``spares_signoff``
(``signoff run --record``, SIGNOFF PASS with 29 checks passed) and the own
reports named with each table.

Clusters
--------

The grid's columns stand in the four bank channels (x = 28.9, 82.6, 172.1
and 225.8 um), with columns between channels further apart than the 30 um
pitch and one between each core edge and its outer channel. Rows split the
upper arm's height into five bands and the lower arm's into three. Of 37 grid
points, two lie in the 0.13 um gaps between abutted banks (1 and 2, 5 and 6)
with no free span within 6 um, so 35 clusters were placed:

.. code-block:: text

   Spares: no free span near 55.8 142.0
   Spares: no free span near 199.0 14.1
   Spares: 35 clusters of 16 cells, 560 cells in all, span 3.29 um

``make spares-report`` (``build/pnr_spares/reports/spares.rpt``):

========================  =====  ==========
Cell                      count  area (um2)
========================  =====  ==========
SDFHx1 (scan flop)        70     25.51
TIELOx1, TIEHIx1          70     3.06
NAND2xp5, NOR2xp33        70     4.08
AND2x2, OR2x2             70     6.12
INVx1                     70     3.06
AO21x1, OA21x2            70     6.63
AO22x1 (mux)              35     4.59
BUFx4                     35     3.57
HB1xp67 (delay)           70     4.08
all                       560    60.73
========================  =====  ==========

Cell area in the rows (fill, taps and decap aside) is 43.19% with the
spares and 42.92% without; the L core at the end of placement is 51.7%
against 51.5% in release 1.3, every quarter below 60%.

Distance from each of the 53,531 logic cells to the centre of its nearest
cluster: mean 10.7 um, 95% within 17.4 um, 99% within 19.4 um, largest
22.9 um (32.3 um along the axes), against the plan's 25 um.

===========  ======  =======
distance     cells   percent
===========  ======  =======
0 to 5 um    5,939   11.09
5 to 10 um   17,296  32.31
10 to 15 um  21,328  39.84
15 to 20 um  8,699   16.25
20 to 25 um  269     0.50
over 25 um   0       0
===========  ======  =======

The picture ``siamang_rbf_spares_layout.png`` marks each cluster with a red
circle over the placement density.

Scan and spare flops
--------------------

The 70 spare flops are clocked from the free-running ``clk`` tree and
stitched like every other flop: 32 chains of 525 to 526 flops with one
lockup latch, against 523 to 524 in release 1.3 (``check-scan``, which shifts
every chain clean and ends with a core reset). Their clock power on the
workload is 85.3 uW, 1.22 uW a flop (sign-off ``power``,
``instances.tsv``); the other spare cells take under 0.1 uW in all.

The scan trace first broke on chain 9, whose ``scan_out`` path went through
a ``CKINVDCx20`` that repair had used as an inverting buffer; the trace now
takes clock inverters as inverters.

Clock tree and hold buffers
---------------------------

The tree came out with 52.6 ps of skew at SS (``check-clock``), against
26.0 ps in release 1.3. Mapping the registers' arrivals by 40 um tile shows
a regional step: the lower-left part of the L (x below 160 um, y below 80 um)
arrives at 246 to 255 ps and the lower arm east of it at 274 to 277 ps, while
release 1.3's tiles all lay within 264 to 274 ps. Before repair the built tree
missed hold by 40.4 ps in the functional mode (release 1.3: 23.7 ps). A run
of the tree stage with the spare flops taken off the clock gave yet another
topology, so the step is the tree builder's own result on the changed sink
set rather than a fault of the spare stage; no setting was changed to chase
it.

The hold buffers rose from 580 to 916 (``make hold-trace``, worst hold path
behind each chain at FF, chains/buffers):

====================  =========  ============  ============  =======  ===========
class                 skew       macro hold    port          margin   total
====================  =========  ============  ============  =======  ===========
scan shift            66/96      0/0           15/26         264/265  345/387
SRAM inputs           0/0        90/90         0/0           0/0      90/90
port inputs           0/0        0/0           102/117       0/0      102/117
functional            42/117     2/2           10/11         177/190  231/320
mixed                 2/2        0/0           0/0           0/0      2/2
all                   110/215    92/92         127/154       441/455  770/916
release 1.3, all      97/216     26/26         113/116       188/222  424/580
====================  =========  ============  ============  =======  ===========

The growth is in the margin class (455 against 222), paths that meet on the
final wires without their buffers but not on the tree stage's estimate with
its 8 ps margin, and in SRAM inputs (90 against 26, 56 of them at lane 0,
whose bank clock leads its launching registers by 54.8 ps at SS against
72.1 ps). Both follow the tree's wider spread. The layout still meets every
limit, and the power goals hold (below), so the base was taken as it is.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  frozen       4 of 4 items passed, 528 s
   PASS  power        4 of 4 items passed, 1985 s
   PASS  ir           2 of 2 items passed, 2555 s
   SIGNOFF PASS siamang_rbf_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ================  ================
Figure                      release 1.3       spare-cell base
==========================  ================  ================
setup SS / TT / FF (ps)     +42.1 / +200.9 /  +62.0 / +195.7 /
                            +259.1            +267.5
hold SS / FF (ps)           +14.7 / +5.1      +23.9 / +6.9
shift setup / hold FF (ps)  +929.1 / +5.1     +929.7 / +6.9
placed cells                53,109            54,091
cell area (um2)             9,623.7           9,726.0
SLVT share                  3.3%              3.5%
power (mW)                  34.00             33.96
standard cells (mW)         13.43             13.39
IR drop                     0.89%             0.89%
stage spread (ps)           140.1             132.2
clock skew (ps)             26.0              52.6
port skew, clk (ps)         n/a               26.5 (limit 50)
hold buffers                580               916
==========================  ================  ================

The own checks on the base's layout pass: fan-out 24, SLVT 3.5%, utilization
and quarters, stage spread 132.2 ps, the clock tree, the latency of 12 cycles
from the first read, the scan shift and the four-state runs in both
power-up orders. The register-by-register proof of its final netlist against
release 1.3's RTL (``make check-equivalence-spares``) proved 34,999 of 34,999
points with the 70 spare flops read as constants that reach only scan
inputs. The ``[frozen]`` table against release 1.1's final DEF found no
change of ports, pins, pin order or outline, and the abstract LEF is release
1.1's byte for byte.

Cause of the skew step
----------------------

We traced the routed ``clk`` tree of the base and of release 1.3 from the
root to the registers with ``make tree-levels`` (``scripts/tree_levels.tcl``,
reports ``build/pnr_spares/reports/tree_levels.rpt`` and
``build/pnr_lowpower/reports/tree_levels.rpt``), on each layout's final
database and slow SPEF with the derates off, as ``check-clock`` times it.
The earliest 5% of the base's registers lie in the lower-left part of the L
and the latest 5% in the lower arm east of the notch corner:

.. code-block:: text

   Tree: earliest 5%: 231.6 to 244.1 ps, box x 6 to 118, y 6 to 109
   Tree: latest 5%: 278.1 to 284.3 ps, box x 150 to 212, y 25 to 78

Release 1.3 was traced over the same two boxes.

==============================  ==============  ===============  ==============  ==============
Figure                          base, early     base, late       1.3, early      1.3, late
==============================  ==============  ===============  ==============  ==============
registers                       9,492           1,692            9,463           1,688
latency, mean (ps)              252.0           276.7            272.6           265.1
latency, range (ps)             231.6 to 266.7  263.0 to 284.3   259.5 to 281.5  255.5 to 272.0
cells above a register          6, 269 at 5     6, 385 at 7      6, 1,414 at 7   6, 931 at 7
root net wire (um)              473             473              475             475
root (BUFx16f) out (ps)         65.9            65.9             64.3            64.3
level 2 buffer                  BUFx12f         BUFx6f           BUFx12f         BUFx12f
level 2 in / out (ps)           82.0 / 120.9    93.1 / 138.9     87.1 / 125.0    79.8 / 115.8
level 3 out (ps)                158.0           178.1            162.4           152.6
SRAM gates on the level 2 net   none            lanes 4 and 5    none            none
estimate, as built (ps)         276.6           308.9            296.8           287.4
estimate, no SRAM gate (ps)     250.9           251.2            255.4           254.8
hold buffers, captured there    459             72               266             3
==============================  ==============  ===============  ==============  ==============

The tree builder's own tree has no step. With every SRAM gate taken off
the tree in memory and the layout timed on placement estimates, the two
regions of the base differ by 0.3 ps, and the latency and skew are exactly
the figures that the builder printed when it finished (``CTS-0901``:
234.5 to 258.8 ps, 24.3 ps; release 1.3 246.3 to 261.5 ps, 15.2 ps):

.. code-block:: text

   Tree: estimate, as built: early 276.6, late 308.9, rest 289.0 ps; latency 256.3 to 315.2 ps, skew 58.8 ps
   Tree: estimate, without the 2 SRAM gates below the root: early 276.6, late 293.4, rest 285.3 ps; ...
   Tree: estimate, without any SRAM gate: early 250.9, late 251.2, rest 250.7 ps; latency 234.5 to 258.7 ps, skew 24.2 ps

The step is made by the SRAM clock entries, which the tree stage hangs on
the tree after the builder has balanced it, four levels above the leaf
buffer nearest each SRAM (``flow/cts.tcl`` with ``sram_tap_levels`` of the
derivative's settings). Nothing after that balances the tree again: the
same estimates made once by hand on ``5_cts.odb`` gave the figures of
``7_final.odb`` to the 0.1 ps. The builder
laid out the base's tree differently from release 1.3's at the top. Its
root sits at (102.2, 56.7) instead of (117.2, 63.5) and splits three ways
instead of two, and the lower arm east of x = 140 um hangs on a branch of
its own behind a BUFx6f, 75 um east of the root, with buffers of fan-out 1
at level 3 that put its leaves one level deeper:

.. code-block:: text

   Tree: top L2 clkbuf_2_0__f_clk BUFx12f_L at 61.1 36.2 from clknet_0_clk: fan-out 5, wire 129.3 um, in 79.7 ps, out 118.4 ps; 8148 registers in x 2 to 146, y 1 to 112, mean 248.5 ps
   Tree: top L2 clkbuf_2_2_0_clk BUFx6f_L at 177.5 61.8 from clknet_0_clk: fan-out 6, wire 112.7 um, in 93.1 ps, out 138.9 ps; 3091 registers in x 140 to 245, y 1 to 79, mean 275.6 ps
   Tree: top L3 clkbuf_3_6__f_clk BUFx4f_L at 179.8 45.9 from clknet_2_2_0_clk: fan-out 1, wire 0.1 um, in 145.3 ps, out 173.5 ps; 492 registers in x 148 to 212, y 1 to 79, mean 280.2 ps
   Tree: SRAM g_lane[4].u_lane.u_bank.u_ram: gate on clknet_2_2_0_clk, driven by clkbuf_2_2_0_clk BUFx6f_L at level 2 (177.5 61.8); nearest leaf clkbuf_leaf_375_clk at level 7; SRAM clock 228.9 ps
   Tree: late less early, output arrival by level (ps): L1 +0.0, L2 +18.0, L3 +20.1, L4 +19.7, L5 +20.1, L6 +16.8, registers +24.7

The entries act in two ways:

- The leaves nearest lanes 4 and 5 are at level 7, so their gates were
  hung on the east branch's level 2 net instead of the root, with about
  60 um of wire each to the south edge. On estimates they delay the late
  region by 15.5 ps and nothing else. On the routed wires the BUFx6f takes
  45.8 ps against 38.7 ps for the BUFx12f of the lower-left branch.
- The seven other gates are on the root net, as all nine are in release
  1.3, and stretch it to 473 um. The level 2 buffer at the far end of the
  net slows most: on estimates the level 2 inputs go from 79.8, 79.1 and
  82.3 ps without the gates to 94.1, 106.7 and 113.9 ps with them, and on
  the routed wires the east branch's input is 11.1 ps behind the early
  region's. In release 1.3 the same gates made an offset of 9.4 ps the
  other way, since its east branch buffer sat nearer the root.

The 52.6 ps is therefore the builder's own spread of 24.3 ps, which lies
within the regions, plus an offset of about 25 ps between the regions that
the SRAM entries add. The earlier note above, that the step was the tree
builder's own result, does not hold.

The spare flops did not make the step. All 70 hang on BUFx4f leaves at
the usual depth (68 at 6 cells, 2 at 7), 64 of them on 39 leaf nets shared
with functional registers. Three clusters (``spare_8``, ``spare_17``,
``spare_32``) got a leaf of their own for their two flops, each leaf buffer
within 1.1 um. Every spare flop is within 3.2 um of a functional register
(median 0.9 um), so none lies far from the other sinks, and the three
branches carry 28, 22 and 20 of them. No level or branch can be traced to
them. The base's placement reached the tree nearly unchanged: global
placement was the same (``GPL-1018`` 250,966.86 um in both logs), and
legalization after the spare stage moved 3,340 functional registers, 507 of
them by more than 1 um and none by more than 9.8 um. The leaf grouping
changed everywhere alike, not around the spares:

.. code-block:: text

   Tree: reference: same leaf companions, all: 6940 of 16675 (41.6%)
   Tree: reference: same leaf companions, 0 to 10 um from a spare flop: 2179 of 5239 (41.6%)
   Tree: reference: same leaf companions, 10 to 20 um from a spare flop: 3948 of 9370 (42.1%)
   Tree: reference: same leaf companions, 20 um or more from a spare flop: 813 of 2066 (39.4%)

The hold buffers did not go to the step. One buffer sits on a path from the
early to the late region and none the other way (release 1.3: none). The
growth is inside the regions and in the margin class, 83 to 265 buffers
captured in the early region and 2 to 57 in the late one. These margin
chains see a median tree skew at SS of 5.4 ps in the early region against
1.7 ps in release 1.3, which follows the wider spread within it (deviation
6.8 against 3.5 ps), that is the builder's own 24.3 ps. Macro hold rose
from 26 to 92 buffers at the SRAM inputs, mostly lane 0's: the upper arm's
registers arrive about 10 ps earlier than in release 1.3, while the clocks
of the SRAMs of lanes 0 to 3, fed from the root in both, stay within 4 ps of
theirs.

What stays unexplained is why the builder's own tree differs: the root 15
um further west, the three-way split, the BUFx6f branch, the buffers of
fan-out 1, and 24.3 ps of spread against 15.2 ps. Its input differed by 70
sinks, the legalization moves and the data paths (the placement stage
ended at 9.4 ps of worst setup slack against 20.8 ps, and the chains
differ). The tree does not show which of these made the change, and no
builder run was made to find out. The estimates without the SRAM gates are
on placement wires, not routed ones, and only the slow corner and ``clk``
were traced.
