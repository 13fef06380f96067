Hold at its cause
=================

The layout of the run ``signoff_pass`` met hold at FF by +7.4 ps, but with
6,325 hold buffers, about a tenth of its placed cells. We counted them by the
class of path that each chain of buffers sits on (``make hold-report``, which
runs ``scripts/hold_classes.tcl`` on a database), read the worst paths of the
two largest classes, fixed their causes in the clock-tree stage, and moved
the last padding from estimates to extracted wires.

Classes before
--------------

.. code-block:: text

   Hold buffers: class                     buffers   chains   area_um2
   Hold buffers: scan shift, same clock       4951     4332     292.66
   Hold buffers: scan shift, two clocks          0        0       0.00
   Hold buffers: SRAM inputs                   857      568      67.48
   Hold buffers: port inputs                    73       71       6.15
   Hold buffers: port outputs                    0        0       0.00
   Hold buffers: functional                    415      342      27.18
   Hold buffers: mixed                          29       29       1.71
   Hold buffers: total                        6325              395.18

Of these, 4,682 came from the clock-tree stage (15 ps margin) and 1,643 from
the routing stage (10 ps margin), where the repair reported 3 endpoints under
its margin and still added 1,535 buffers, because it pads ends that meet the
margin narrowly for the wires to come.

Scan links
----------

A scan link is a flop's ``QN`` straight into the next flop's ``SI``. At FF it
has about 24 ps of its own (clock-to-output 38.6 ps against a hold time of
8.9 ps and 10 ps of uncertainty, with common-path credit), so it needs a
buffer only if the capture flop is clocked later than the launch flop. A
typical buffered link from the old layout:

.. code-block:: text

   u_aperture.next_high[0][0]/CLK   114.8  (behind u_clip_gate, leaf 0__017454)
   u_aperture.divisor[0][5]/CLK     142.6  (behind u_width_gate, leaf 1__017543)
   arrival without the buffer 153.4, required 157.3, slack -3.9 ps

We counted the links of the old tree by whether both flops hang on one leaf
net: 5,024 links within one leaf, of which 11 carried a hold buffer, and
11,649 links between two leaves, of which 3,800 did (41%). Between two
branches the derates on the branches' own parts take most of the link's
margin, so the cause is the chain order, which the placement stage fixes by
location before any leaf exists.

We tried three orders in the clock-tree stage, each on the same placement
(hold buffers from that stage alone):

.. list-table::
   :header-rows: 1

   * - Chain order after the tree
     - Links between leaves
     - Hold buffers, tree stage
   * - location only (as before)
     - 11,649
     - 4,682
   * - each chain's flops by falling clock arrival, 4 ps bands
     - 7,516
     - 3,430
   * - each chain's flops gathered by leaf, chains kept
     - 3,528
     - 1,610
   * - all flops of a domain gathered by leaf, then cut into 32 chains
     - 1,327
     - 832

The last one is in ``flow/cts.tcl``. It keeps 32 chains of 523 to 524 flops,
the ports, their buffers and the lockup latch, and ends no chain or run on a
synchronizer's first stage, which the placement stage now marks on each such
flop.

SRAM inputs
-----------

The SRAM model asks 50 ps of hold at its inputs, and each SRAM hung on its own
buffer at the depth of the leaves around it, which clocked it about 30 ps
after the flops that write it:

.. code-block:: text

   g_lane[2].u_lane.bank_samples[20]/CLK   115.1
   g_lane[2].u_lane.u_bank.u_ram/clk       146.3
   library hold time 50.0, slack without the buffer about -18 ps

Their inputs had 392 to 612 ps of setup slack at SS, and their read data,
the tighter side, 58 to 130 ps. The SRAM buffer now takes its clock two tree
levels above the nearest leaf, which clocks the SRAM ahead of its writers.

Margins
-------

The tree stage pads hold by 8 ps, the loss from its estimates to global
routing in the run before. The routing stage now repairs only ends that miss
(a margin of -0.1 ps, which ends the padding of ends that meet narrowly), and
the new ECO stage repairs hold on extracted wires with 2 ps in hand. Two trial
layouts differed only in the routing stage's margin:

.. list-table::
   :header-rows: 1

   * - Routing stage margin
     - Hold buffers, routing stage
     - Hold buffers, ECO stage
     - Hold buffers in all
     - Hold at FF, own extraction
   * - 5 ps
     - 834
     - 0
     - 1,316
     - +9.0 ps
   * - -0.1 ps
     - 7
     - 182
     - 671
     - +9.9 ps

Result
------

.. code-block:: text

   Hold buffers: class                     buffers   chains   area_um2
   Hold buffers: scan shift, same clock        330      315      19.38
   Hold buffers: scan shift, two clocks          0        0       0.00
   Hold buffers: SRAM inputs                   151      150      10.45
   Hold buffers: port inputs                    74       70       5.50
   Hold buffers: port outputs                    0        0       0.00
   Hold buffers: functional                    116       65       9.54
   Hold buffers: mixed                           0        0       0.00
   Hold buffers: total                         671               44.86

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_pass``)
     - After (``closure_signoff``)
   * - Hold buffers
     - 6,325 (395.2 um2)
     - 671 (44.9 um2)
   * - Cell area
     - 10,071.1 um2
     - 9,731.1 um2
   * - Placed cells
     - 60,593
     - 55,055
   * - Power at TT
     - 54.88 mW
     - 54.71 mW
   * - Wire length
     - 383,070 um
     - 357,760 um
   * - Setup slack, SS
     - +51.1 ps
     - +48.9 ps
   * - Hold slack, FF
     - +7.4 ps
     - +9.0 ps

The after figures come from the sign-off run ``closure_signoff``, on the
layout of the flow of commit 9c64c73, whose own extraction read hold +9.9 ps. The register skew that ``check-clock`` reads rose from 22.0
to 31.1 ps, because the tree's leaves now carry different loads; the
sign-off's port-register check still passes. The three remaining classes
(port inputs, functional paths, SRAM inputs) were not worked on further.
