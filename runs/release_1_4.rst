Release 1.4
===========

Release 1.4 is commit 2d7a289. It adds two configurations beside the four
released ones: the spare-cell base, release 1.3's source laid out again with
spare-cell clusters, and the line-start change, a metal-only change on the
routed base. Its layouts are those of 91b8fcf; 2d7a289 changes only the scan
shift test (its closing core reset stays as the procedure, and an assertion
that could not fail went). A clean clone of 2d7a289, beside the locked files
and with ``build/`` linked to an empty folder under ``/var/cache``, ran
``make signoff LS_SIGNOFF_FLAGS=--release`` with an empty ``HOME``, so the
line-start change's sign-off ran with the release bars inside it. Beside
it ran only CI on other clones during the builds (05:45 to 06:02 UTC), and
the report makers named below during the own checks at the end.

make signoff
------------

``make signoff`` synthesized and laid out release 1.0 with its hand-off
views, made the change of release 1.1 on that database, built the grade, the
derivative and the spare-cell base in full with their views, made the
line-start change on the base with its views, ran the six sign-offs two at a
time (7 cores each), then every own check on each layout with its bad inputs
and the six hand-off read-backs. The builds took 21 minutes (05:44 to 06:05
UTC). It ended after 10,420 s (173.7 minutes, 05:43:47 to 08:37:27 UTC) with
exit 2 and one failure, the listed one:

.. code-block:: text

   Failed:
     check-equivalence-lowpower-release

That proof of the derivative's final netlist against the release 1.1 RTL
stopped at the window memory's clock pin, as in release 1.3, and its
stand-in passed:

.. code-block:: text

   Equivalence: FAIL, NOT-EQUIVALENT, 34972 of 34972 compare points, 0 register pairs, exit 1; 1 points differ;
   the designs differ at u_aperture.u_window_ram.u_ram.clk in frame 10; suspect cell
   u_aperture.u_window_ram.u_clock_gate.u_icg (ICGx1_ASAP7_75t_R)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 16745 register pairs, clock gates taken as
   enables 258 and 433, 224 s (build/pnr_lowpower/final.v against build/handshake/src/design.json)

The proofs of the two new layouts:

.. code-block:: text

   Spare flops read as tie cells: 70
   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as
   enables 258 and 433, 298 s (build/pnr_spares/final.v against build/spares/src/design.json)
   Spare flops read as tie cells: 69
   Equivalence: PASS, EQUIVALENT, 35001 of 35001 compare points, 16755 register pairs, clock gates taken as
   enables 258 and 433, 301 s (build/pnr_line_start/final.v against build/line_start/src/design.json)

Every other own check passed on every layout, each bad input failed as it
must (22 lines saying so in the log), and the six hand-off read-backs
passed. The spare-flop
reading's bad input (``check-equivalence-spares-cases``) came after 2d7a289
and was not part of this run; CI runs it.

The six layouts came out as follows (``sha256sum`` on the clone's final
DEFs; ``make check-release-defs`` holds the first four):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
     - Against
   * - release 1.0, ``build/pnr/final.def``
     - ``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``
     - as released
   * - release 1.1, ``build/pnr_handshake/final.def``
     - ``08ef41674c279dbf939a28a8ea1f020039ce4a7a15cf1abf7166d1b905ae30de``
     - as released
   * - grade, ``build/pnr_1100mhz/final.def``
     - ``5fe9ccd0b727a6b9760f2644bc8f5e2c7259102f7eb8c6e7d9d2d1564ef08648``
     - as released
   * - derivative, ``build/pnr_lowpower/final.def``
     - ``92b53602f64cbfab14e86ae2b46da89abbfcf55bea939a2563f8f106c6ee51b2``
     - as released
   * - spare-cell base, ``build/pnr_spares/final.def``
     - ``a9dcee797dba4eb5fb0626dd8bf330ec2b7c6cdee50af2eb263770ca4bb18a8a``
     - the same as the work tree's build (``runs/spares_base.rst``)
   * - line-start change, ``build/pnr_line_start/final.def``
     - ``61e32dca9cc3b7c57f93fbd02f0b9c90eb228d26aebf004d68e216234fff4126``
     - the same as the work tree's build (``runs/line_start_eco.rst``)

The six sign-off runs, two at a time; the line-start change's with
``--release``:

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           1,535 s
   SIGNOFF PASS siamang_rbf_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults        1,651 s
   SIGNOFF PASS siamang_rbf_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults          1,684 s
   SIGNOFF PASS siamang_rbf_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults         1,743 s
   SIGNOFF PASS siamang_rbf_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults           1,813 s
   SIGNOFF PASS siamang_rbf_line_start: 30 passed; not applicable: antenna, rebuilt, levels, faults       1,842 s

(the times are each run's last check). Every run compared the lock (``files:
0 of 28 locked files are missing or changed``, ``pending: 0 pending rows are
not on the locked list``); the base and the change include the derivative's
locked limits file, so their lock has no third item for a limits file of
their own name. The base's and the change's ``record`` checks compared the
figures with their rows in ``runs/signoff.csv`` (22 and 23 items passed).

Memory
~~~~~~

``scripts/memory_peak.py`` sampled the machine's memory in use
(``MemTotal - MemAvailable``) every 5 s over each pair
(``build/signoff/memory.txt``)::

  release 1.0 and 1.1                    start 0.7 GiB  peak 44.4 GiB  333 samples
  grade and derivative                   start 0.9 GiB  peak 44.4 GiB  352 samples
  spare-cell base and line-start change  start 0.8 GiB  peak 45.3 GiB  372 samples

The largest pair, the base and the change, took 45.3 GiB of the machine's
47 GB, with nothing else running.

signoff run --release
---------------------

The line-start change's run inside ``make signoff`` had the release bars
(``report.json``: ``release`` true, verdict PASS, nothing left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  placement    4 of 4 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  corners      11 of 11 items passed, 267 s
   PASS  frozen       6 of 6 items passed, 269 s
   PASS  crossings    5 of 5 items passed, 378 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  grid         7 of 7 items passed, 534 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  exceptions   3 of 3 items passed, 786 s
   PASS  constrained  19 of 19 items passed, 787 s
   PASS  clocks       16 of 16 items passed, 787 s
   PASS  sdc          21 of 21 items passed, 788 s
   PASS  bench        16 of 16 items passed, 817 s
   PASS  macros       11 of 11 items passed, 850 s
   PASS  power        4 of 4 items passed, 853 s
   PASS  routing      6 of 6 items passed, 1181 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  equiv        6 of 6 items passed, 1671 s
   PASS  gatesim      24 of 24 items passed, 1748 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 1842 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS siamang_rbf_line_start: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pending row ``check-equivalence-lowpower-release`` in ``tb/pending``
names an own check, not an item of the sign-off, and the release run counted
nothing as open: its lock item ``pending`` passed and the verdict was
SIGNOFF PASS.

What each run left out
----------------------

- ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not applicable to
  any configuration (the kit has no antenna rules, no rebuilt view is
  listed, no macro is a hardened block, no fault is listed), and ``frozen``
  to release 1.0.
- SRAMs are black boxes in DRC and LVS, and their timing and power come from
  typical-only views and stated power, so every figure through them is an
  estimate. The DRC deck runs on a sample of the die's windows.
- The sign-off's RTL comparison compares with ``scan_en`` at 0 and leaves the
  scan outputs out; some compare points rest on random cycles (the own
  register-by-register proofs close them).
- The proof of the derivative against the release 1.1 RTL failed as listed;
  its stand-in passed.
- The sign-off's routing check reads the change's six new wires at the
  LEF's spacing from the held clock nets, not their double spacing
  (``runs/line_start_eco.rst``).

Derivative, spare-cell base and line-start change
-------------------------------------------------

All three columns come from this run: the sign-off runs'
``report.json``, the own checks' output, and, on the same build,
``make worst-paths``, ``make power-parts`` and ``make hold-report`` (run on
the clone after the sign-offs had ended), and ``make line-start-masks``
(part of ``make signoff``). The ``line_start`` paths come from the change's
stage reports (``6_line_start_before.rpt``, ``6_line_start_after.rpt`` and
``6_line_start_flop.rpt``). Slacks in ps.

=========================================  ==================  ==================  ==================
Figure                                     Derivative (1.3)    Spare-cell base     Line-start change
=========================================  ==================  ==================  ==================
setup, func, SS / TT / FF                  +42.1 / +200.9 /    +62.0 / +195.7 /    +62.0 / +195.6 /
                                           +259.1              +267.5              +267.5
hold, func, SS / TT / FF                   +14.7 / +11.2 /     +23.9 / +13.2 /     +23.9 / +13.2 /
                                           +5.1                +6.9                +6.9
setup, shift, SS / TT / FF                 +929.1 / +951.6 /   +929.7 / +954.6 /   +929.7 / +954.6 /
                                           +964.2              +966.1              +966.1
hold, shift, SS / TT / FF                  +14.7 / +11.2 /     +23.9 / +13.2 /     +23.9 / +13.2 /
                                           +5.1                +6.9                +6.9
worst setup path (SS)                      ``product_data``    ``s_axis_tdest[4]`` as the base
                                           [100] to            to
                                           ``half_sum[0][21]`` ``main_hot[15]``,
                                           (depth 21)          depth 7
worst hold path (FF)                       ``scan_in[30]`` to  ``apb_pwdata[0]``   as the base
                                           a scan input of     to
                                           ``beat_count``      ``request_data[0]``
``line_start`` to ``start_seen``, setup    n/a                 +207.8 / +313.0     +133.5 / +279.5
SS / FF
``line_start`` to ``start_seen``, hold     n/a                 +65.0 / +21.2       +129.4 / +52.5
SS / FF
``line_start`` to the new flop, setup SS   n/a                 n/a                 +212.6 / +19.8
/ hold FF
new flop to ``start_seen``, setup / hold   n/a                 n/a                 +702.1 / +72.0
SS
synthesized cells                          48,345              48,345              48,401 (patched
                                                                                   RTL, for the
                                                                                   comparison only)
placed cells                               53,109              54,091              54,091
cell area (um2)                            9,623.7             9,726.0             9,726.0
spare cells                                none                560 in 35 clusters  560; 3 used
                                                               (60.7 um2)          (flop, AND2, delay
                                                                                   cell of cluster 9)
registers                                  16,745              16,745              16,746
threshold mix (instances)                  SLVT 3.3%, LVT      SLVT 3.5%, LVT      as the base
                                           11.4%, RVT 85.3%    11.3%, RVT 85.2%
hold buffers (``hold-report``)             580                 916                 916 (one chain
                                                                                   moves from port
                                                                                   inputs to
                                                                                   functional)
power, total (mW)                          34.00               33.96               33.96
standard cells (mW, goal 14.0)             13.43               13.39               13.39
sequential / clock / combinational (mW)    6.71 / 4.53 / 2.19  6.83 / 4.39 / 2.17  6.83 / 4.39 / 2.17
internal / switching / leakage (mW)        15.75 / 4.75 /      15.74 / 4.72 /      15.74 / 4.72 /
                                           1.20                1.20                1.20
SRAMs from their views / stated (mW)       8.27 / 12.30        8.27 / 12.30        8.27 / 12.30
static IR drop                             0.89% (6.2 mV)      0.89% (6.2 mV)      0.89% (6.2 mV)
clock skew, sign-off / own check           21.0 / 26.0         52.6 / 52.6         52.6 / 52.6
insertion at SS, own check                 255.5 to 281.5      231.6 to 284.3      231.6 to 284.3
lane stage spread (of 250)                 140.1               132.2               132.2
utilization of the L core after placement  51.5%               51.7%               51.7% (the base's)
scan chains                                32 of 523 to 524    32 of 525 to 526    32 of 525 to 526
frozen (sign-off)                          against release     against release     against the base:
                                           1.1: ports, pins,   1.1: ports, pins,   base layers, clock
                                           pin order, outline  pin order, outline  tree, ports, pins,
                                           unchanged           unchanged           pin order, outline
                                                                                   unchanged
cells added / removed / moved / resized,   4,703 / 6,879 /     5,716 / 6,910 /     0 / 0 / 0 / 0, 6
nets rerouted (against the frozen DEF)     48,399 / 27,562,    48,368 / 28,564,    nets rerouted
                                           60,517 (a new       60,698 (a new
                                           layout)             layout)
masks that differ from the base            n/a                 n/a                 M2, V1, V2, M3, V3,
                                                                                   M4, V4, M5
bench: beam sums a sample time             4.00                4.00                4.00
bench: partial sum latency (cycles)        2                   2                   2
bench: register access (apb_clk cycles)    5 from idle, 6      5 from idle, 6      5 from idle, 6
                                           back to back        back to back        back to back
bench: window access (apb_clk cycles)      5 to 8              5 to 8              5 to 8
bench: held start to sum (cycles)          n/a                 n/a                 22
bank read to output (cycles)               12 from the first   12 from the first   12 from the first
                                           read                read                read
coverage, mutants                          100%, 29 of 30,     100%, 29 of 30,     100%, 29 of 30,
                                           20 of 20            20 of 20            20 of 20 (patched
                                                                                   RTL)
=========================================  ==================  ==================  ==================

The base's setup slack at SS is 20 ps better than the derivative's: its
apodization product paths came out at +63.3 ps and more (the derivative's
at +42.1 ps), so its worst path is an ingress port path at +62.0 ps. Its tree
skew and hold buffers are traced in
``runs/spares_base.rst``. The change moves no cell and keeps the base's
figures but for the ``line_start`` paths: the AND2 and its wire take 74 ps of
the port's setup slack at SS, and the new flop's hold at FF is +19.8 ps with
the spare delay cell. The mask list comes from ``make line-start-masks``
(``build/pnr_line_start/reports/mask_layers.txt``): 8 of 43 layers differ,
M2 (36 shapes of the XOR), V1 (14), V2 (22), M3 (36), V3 (6), M4 (11), V4
(2) and M5 (3); every base layer, M1 and the pins and labels are the same.
The derivative's column equals its release 1.3 record
(``runs/release_1_3.rst``).

CI
--

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
4b92468 in 564 s, started from a bare environment (only ``/usr/bin`` and
``/bin`` on ``PATH``, no ``FLOW_HOME``, ``HOME`` a missing folder; the script
makes an empty one), while the builds of ``make signoff`` shared the
machine. That commit holds the code of 2d7a289 with the spare-flop reading's
bad input and CI's machine paths added. CI leaves out the ``bench``,
``coverage`` and ``mutants`` checks of the grade, the derivative and the two
new configurations, which their full sign-offs above ran, and the
line-start change's layout, which needs the routed base.

It passed again the same way on a clean clone of 70f4bdb, the commit that
adds this record, in 522 s with nothing else running.
