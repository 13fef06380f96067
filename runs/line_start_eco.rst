Line-start change in metal on the spare-cell base
=================================================

The change (``eco/line_start/rtl.patch``) adds ``line_start_previous`` to
``rbf_sequencer`` and loads the five ``start_seen`` copies from
``line_start_pin && !line_start_previous``. ``make line-start`` synthesizes
the patched copy for the sign-off's comparison and runs the stage
``flow/line_start.tcl`` on the routed base (``build/pnr_spares/7_final.odb``
with its SPEFs), then the flow's finishing and view rules in
``build/pnr_line_start/``. The stage took 69 s on 8 threads; the figures
below are from its log and reports (final DEF sha256 ``61e32dca9cc3...``),
and the sign-off lines from ``line_start_signoff``.

Mapping onto spares
-------------------

The stage finds the pin net as the output of the input buffer on
``line_start``, the loads to move as those in the fan-in of the
``start_seen`` flops, and the cluster as the one with a free flop and AND2
nearest to both. Cluster 9 is 13.9 um from the input buffer and 14.4 um from
the ``start_seen`` flops. The scan flop has only ``QN``, which is
``!line_start_previous``, so one AND2 makes the new term:

- ``spare_9_flop_0``: ``D`` from the pin net through ``spare_9_delay_0``,
  its ``QN`` still on scan chain 3 and now also on the AND2;
- ``spare_9_and_0``: ``A`` from the pin net, ``B`` from the flop's ``QN``,
  its output ``line_start_first`` in place of the pin net at ``hold3589/A``,
  the hold buffer chain in front of the reset gating of ``start_seen``;
- ``spare_9_delay_0`` (HB1xp67): the pin to flop path has a minimum input
  delay of 0, and the stage estimated 2.7 ps of hold at ``D`` without it.

Six nets changed: the pin net, the flop's scan-chain net, the two tie nets
of cluster 9, and the new nets ``line_start_first`` and
``line_start_delayed_0``. No cell was added, removed, moved or resized.

Routing with every other wire held
----------------------------------

The router alone reroutes neighbours and clock trunks on a routed design. So
the stage writes the patched DEF without the changed nets' wires, and a
second session reads it, turns every other routed net (56,775 nets) into
special wiring box by box, routes the six nets globally and in detail, and
writes them out; ``scripts/eco_splice.py`` splices their wiring into the
patched DEF, and a third session reads that and writes ``6_eco.odb``. The
router reported 0 violations, the stage's wiring and antenna checks 0
faults. In the scratch session the held clock nets are special wiring with no
non-default rule, so the six new wires keep the LEF's spacing from them, not
the clock nets' double spacing; the sign-off's routing check notes the same.

Timing
------

From the stage's reports (``6_line_start_before.rpt``,
``6_line_start_after.rpt``, ``6_line_start_flop.rpt``) with the base's SPEF
for held nets and extraction for the six changed ones. Slacks in ps:

=================================  ==========  ==========  ==========  ==========
Path                               setup SS    hold SS     setup FF    hold FF
=================================  ==========  ==========  ==========  ==========
``line_start`` to ``start_seen``,  +207.8      +65.0       +313.0      +21.2
base
``line_start`` to ``start_seen``,  +133.5      +129.4      +279.5      +52.5
change
``line_start`` to the new flop     +212.6      n/a         n/a         +19.8
new flop to ``start_seen``         +702.1      +72.0       n/a         n/a
whole design, change               +58.3       +24.8       +271.4      +7.7
=================================  ==========  ==========  ==========  ==========

The AND2 and the wire to cluster 9 take 74 ps of the ``line_start`` setup
slack at SS, inside the 380 ps that the plan leaves. Without the delay cell
the new flop's hold came to +0.6 ps on the routed wires, so the stage adds
spare delay cells until its estimate reaches 10 ps. The design's worst paths
are those of the base.

Mask layers
-----------

``make line-start-masks`` compares the base's and the change's GDS layer by
layer. M2 to M5 and the vias V1 to V4 differ; every base layer, M1 and the
layers above M5 are the same (``doc/integration.rst``, Mask layers of the
line-start change).

Sign-off
--------

``signoff run signoff/siamang_rbf_line_start.toml --record`` on that layout:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 502 s
   PASS  slack        36 of 36 items passed, 582 s
   PASS  equiv        6 of 6 items passed, 3335 s
   SIGNOFF PASS siamang_rbf_line_start: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table against the base's final DEF keeps base layers, clock
tree, ports, pins, pin order and outline: 0 cells added, removed, moved or
resized, 6 nets rerouted. Setup +62.0 ps (SS), hold +6.9 ps (FF), 33.96 mW
and 13.39 mW in the standard cells, IR drop 0.89%, as in the base. The bench
on the patched RTL gives every release figure and
``held_start_to_sum_cycles`` 22 (``runs/line_start_bench.rst``).

Own checks on the change's layout pass: scan shift through all 32 chains of
525 to 526 flops, ``spare_9_flop_0`` on chain 3 included, with the closing
core reset; four-state runs on the patched RTL and the final netlist in both
power-up orders; fan-out 24, SLVT 3.5%, stage spread 132.2 ps, the clock tree
(skew 52.6 ps, the base's), the latency of 12 cycles from the first read,
utilization (the base's placement), and the floorplan and pins. The
register-by-register proof of the final netlist against the patched RTL
(``make check-equivalence-line-start``) proved 35,001 of 35,001 points,
with ``spare_9_flop_0`` paired to ``line_start_previous`` and the other 69
spare flops read as constants. The abstract LEF equals release 1.1's once the
stage made the supply pins again in the base's order; before that fix, the
DEF round trip had put ``VDD`` and ``VSS`` first and the abstract listed them
first.
