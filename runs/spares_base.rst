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

====================  =========  ============  ============  ======  ===========
class                 skew       macro hold    port          margin  total
====================  =========  ============  ============  ======  ===========
scan shift            66/96      0/0           15/26         264/265 345/387
SRAM inputs           0/0        90/90         0/0           0/0     90/90
port inputs           0/0        0/0           102/117       0/0     102/117
functional            42/117     2/2           10/11         177/190 231/320
mixed                 2/2        0/0           0/0           0/0     2/2
all                   110/215    92/92         127/154       441/455 770/916
release 1.3, all      97/216     26/26         113/116       188/222 424/580
====================  =========  ============  ============  ======  ===========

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
