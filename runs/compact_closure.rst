Compact closure
===============

The compact derivative closed in its first full layout. Each idea was judged
at placement or at global route before the layout went on, and two runs
decided something. Figures come from the stage logs in
``build/pnr_compact/logs/``, the recorded sign-off run ``compact_signoff``
(``signoff run --record`` on the layout of commit 811c35c, SIGNOFF PASS with
28 checks passed, in ``build/signoff/siamang_rbf_compact``) and the own
checks named with each table. The layout rebuilt to the same final DEF
(``8773cc48...``) at commit 4b3cf28, once the region limit had been added to
the settings.

Runs
----

============================  ==============  ==================================================
run                           reached         what it decided
============================  ==============  ==================================================
spare pitch 30 um             placement       the L's grid gave 24 clusters (384 cells, 0.8% of
                                              the cells); the pitch went to 26 um
spare pitch 26 um             sign-off        29 clusters, 464 cells; no overflow at global
                                              route; routed clean; every check but the record
                                              passed
compact_signoff               sign-off        the same layout with ``--record``: SIGNOFF PASS
============================  ==============  ==================================================

At the first run, placement at 65% already met timing on ideal clocks
(``Place: worst slack max 27.75``), and the rows started 61% full. At the
second, the tree and the router left the slacks below, with 0 overflow on
every layer at global route (``runs/compact_floorplan.rst``) and no router
or antenna violation:

.. code-block:: text

   Clock tree: repaired: slow  setup WNS     36.9 ps, TNS        0.0 ps, hold WNS     16.0 ps
   Route: global: slow  setup WNS     41.3 ps, TNS        0.0 ps, hold WNS      1.4 ps
   Route: repaired: fast  setup WNS    251.6 ps, TNS        0.0 ps, hold WNS      1.7 ps
   [INFO DRT-0199]   Number of violations = 0.
   ECO: no change: no list of changes, and setup, hold, slew and capacitance are met on extracted wires

The ECO stage found nothing to repair on the extracted wires (setup
+40.5 ps, hold +3.5 ps at its estimate), so the routed database is final.

Sign-off
--------

``signoff run -j 7 signoff/siamang_rbf_compact.toml --record`` (21 figures
written to ``runs/signoff.csv``); the goals check holds the die, both power
goals and the bench's latency and throughput:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  grid         7 of 7 items passed, 167 s
   PASS  crossings    5 of 5 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  corners      11 of 11 items passed, 196 s
   PASS  macros       11 of 11 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 570 s
   PASS  constrained  19 of 19 items passed, 571 s
   PASS  clocks       16 of 16 items passed, 571 s
   PASS  sdc          21 of 21 items passed, 571 s
   PASS  bench        16 of 16 items passed, 584 s
   PASS  power        4 of 4 items passed, 670 s
   PASS  routing      6 of 6 items passed, 779 s
   PASS  coverage     3 of 3 items passed, 802 s
   PASS  rtl          7 of 7 items passed, 823 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  gatesim      24 of 24 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siamang_rbf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

``make worst-paths WORST_PATHS_RUN=build/signoff/siamang_rbf_compact``. Setup
is bound by the apodization's multipliers, as in the L layouts, and hold by
scan inputs and scan links at FF, which the hold repair takes to its 5 ps
floor:

=========================================  =========================================  ======  =====
start                                      end                                        slack   depth
=========================================  =========================================  ======  =====
``u_apodize.sample_weight[2][3]``          ``u_apodize.product_data[148]/D``, SS      +48.6   21
``u_apodize.sample_weight[5][1]``          ``u_apodize.product_data[74]/D``, SS       +51.4   24
``u_apodize.sample[3][1]``                 ``u_apodize.product_data[123]/D``, SS      +54.0   25
``scan_in[19]``                            ``u_apodize.g_lane[0].weight[1][1]/SI``,   +5.0    1
                                           FF
``scan_in[22]``                            ``u_ingress.g_queue[7]...beat[1]/SI``, FF  +5.1    2
=========================================  =========================================  ======  =====

The line-start layout's worst setup path at SS is an ingress port path
(``s_axis_tdest[4]`` to ``u_ingress.main_hot[15]``, +62.0 ps) and its
multipliers follow at +63.3 ps. In the compact the multipliers sit in the
middle band with the lanes' remaining logic and lose 14.7 ps, while the
ingress, under its pins in the north gap, no longer binds.

Clock tree and hold buffers
---------------------------

``make compact-tree-levels`` traces the tree by region with the SRAM entries
in. The latest region's registers arrive 4.1 ps after the earliest region's,
so the tree has no regional step:

.. code-block:: text

   Tree: clk: 16734 registers, 1701 clock cells, latency 285.0 to 314.2 ps, skew 29.1 ps
   Tree: late less early, output arrival by level (ps): L1 +0.0, L2 +2.7, L3 +2.8, L4 +3.8, L5 +0.7, L6 -6.4, L7 +2.2, registers +4.1

Three SRAM entries (lanes 0, 1 and 3) land on the clock port's own net and
six on the root buffer's, so lanes 0, 1 and 3 are clocked 107 ps and the
others 66 to 75 ps ahead of the mean register. The own check
(``check-clock``) reads 29.1 ps of skew against the target of 31.0 ps, and
the sign-off 24.6 ps.

``make compact-hold-report`` counts 1,062 hold buffers (73.6 um2), against
917 in the line-start layout:

==========================  =======  ===========  ======  ===============  ======
class                       buffers  skew         macro   port constraint  margin
==========================  =======  ===========  ======  ===============  ======
scan shift, same clock      359      87           0       25               247
SRAM inputs                 20       0            20      0                0
port inputs                 141      0            0       141              0
functional                  535      161          24      12               338
mixed                       7        4            0       0                3
all                         1,062    252          44      178              588
==========================  =======  ===========  ======  ===============  ======

Most are the tree stage's 8 ps hold margin on chains whose launch and
capture leaves differ by 25 to 31 ps (median), 229 of them in lane 2, and
161 are in the register file's paths from the APB slave, whose capture is
clocked 140 ps after the launch. The cause of lane 2's share was not traced
further.

Before and after
----------------

The line-start layout is release 1.4's change on the spare-cell base (its
recorded sign-off ``line_start_signoff``, ``runs/line_start_eco.rst``).

======================================  ==========================  ==========================
figure                                  line-start layout (L)       compact
======================================  ==========================  ==========================
die                                     254.88 x 158.76 um box,     196.992 x 122.040 um,
                                        40,464.7 um2 (L 30,349)     24,040.9 um2
core                                    L of 29,428 um2             23,097.5 um2
utilization of the core, start          50.8% (floorplan)           65.0% (floorplan),
                                                                    65.7% (placement)
utilization, final (sign-off)           39.6% of the core box       67.1%
cells over rows (spare report)          43.19%                      60.84%
placed cells                            54,091                      54,022
cell area                               9,726.0 um2                 9,696.2 um2
wire length                             355,867 um                  325,065 um
setup SS / TT / FF, func                +62.0 / +195.6 / +267.5 ps  +48.6 / +205.3 / +267.3 ps
hold SS / FF, func                      +23.9 / +6.9 ps             +16.3 / +5.0 ps
setup SS, hold FF, shift                +929.7 / +6.9 ps            +928.4 / +5.0 ps
power, all (goal 35.0 mW)               33.96 mW                    33.85 mW
standard cells (goal 14.0 mW)           13.39 mW                    13.28 mW
clock, sequential, combinational        4.39, 6.83, 2.17 mW         4.40, 6.76, 2.12 mW
internal, switching, leakage            15.74, 4.72, 1.20 mW        15.76, 4.59, 1.20 mW
macros (Liberty and stated)             20.57 mW                    20.57 mW
IR drop (static)                        0.89% (6.2 mV)              0.91% (6.4 mV)
skew, insertion (check-clock, SS)       52.6 ps, 231.6 to 284.3 ps  29.1 ps, 285.0 to 314.2 ps
skew (sign-off)                         52.6 ps                     24.6 ps
hold buffers                            917                         1,062
spare cells                             35 clusters, 560 cells,     29 clusters, 464 cells,
                                        within 22.9 um              within 24.6 um
bench                                   4 beam sums a sample, psum  the same
                                        latency 2, held start to
                                        sum 22, register access 6
mutants, coverage                       29 of 30, 20 of 20; 100%    29 of 30, 20 of 20; 100%
======================================  ==========================  ==========================

The die is 41% smaller than the L's box and 21% smaller than the L itself.
Power is unchanged within 0.1 mW, since the logic is the same and the wire
is 9% shorter. The IR drop rose by 0.02 points, far less than the quarter
by which the power density rose; why was not analysed.

Not checked
-----------

- The sign-off's DRC ran on 52 of the die's 260 windows, as in every layout.
- The ``line_start`` paths were not reported apart from the worst paths;
  they are within the sign-off's timing check.
