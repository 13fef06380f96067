Release 1.5
===========

Release 1.5 is commit 9d54eea. It adds a seventh configuration, the compact
derivative, beside the six released ones. A clean clone of 9d54eea, with
``build/`` linked to an empty folder under ``/var/cache``, ran ``make signoff
LS_SIGNOFF_FLAGS=--release CP_SIGNOFF_FLAGS=--release`` in a bare
environment (``PATH`` of ``/usr/local/bin``, ``/usr/bin`` and ``/bin``, an
empty ``HOME``, ``FLOW_HOME`` set to the machine's flow folder), so the
line-start change's and the compact's sign-offs ran with the release bars
inside it. Beside it ran only CI on another clone during the builds (13:13
to 13:21 UTC).

make signoff
------------

``make signoff`` synthesized and laid out release 1.0 with its hand-off
views, made the change of release 1.1 on that database, built the grade, the
derivative, the spare-cell base and the compact in full with their views,
made the line-start change on the base with its views, ran the six L
sign-offs two at a time (7 cores each) and then the compact's alone beside
the own checks of the six others, and then the compact's own checks and
read-back. The builds took 17 minutes (13:11 to 13:28 UTC). It ended after
8,994 s (149.9 minutes, 13:11:14 to 15:41:07 UTC) with exit 2 and one
failure, the listed one:

.. code-block:: text

   Failed:
     check-equivalence-lowpower-release

That proof of the derivative's final netlist against the release 1.1 RTL
stopped at the window memory's clock pin, as in releases 1.3 and 1.4, and
its stand-in passed. The proofs of the layouts:

.. code-block:: text

   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 20 s (build/pnr/final.v against design.json)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 20 s (build/pnr_handshake/final.v against build/handshake/src/design.json)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 20 s (build/pnr_1100mhz/final.v against build/grade_1100mhz/design.json)
   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as enables 258 and 433, 201 s (build/pnr_lowpower/final.v against build/lowpower/src/design.json)
   Equivalence: FAIL, NOT-EQUIVALENT, 34972 of 34972 compare points, 0 register pairs, exit 1; 1 points differ; the designs differ at u_aperture.u_window_ram.u_ram.clk in frame 10
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 16745 register pairs, clock gates taken as enables 258 and 433, 201 s (build/pnr_lowpower/final.v against build/handshake/src/design.json)
   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as enables 258 and 433, 293 s (build/pnr_spares/final.v against build/spares/src/design.json)
   Equivalence: PASS, EQUIVALENT, 35001 of 35001 compare points, 16755 register pairs, clock gates taken as enables 258 and 433, 301 s (build/pnr_line_start/final.v against build/line_start/src/design.json)
   Equivalence: PASS, EQUIVALENT, 35001 of 35001 compare points, 16755 register pairs, clock gates taken as enables 258 and 433, 217 s (build/pnr_compact/final.v against build/compact/src/design.json)

(the second FAIL line in the log, at ``u_aperture.u_edge_gate``, is the bad
input of the gate reading, which must fail). Every other own check passed on
every layout, each bad input failed as it must (33 lines saying so in the
log), and the seven hand-off read-backs passed (7 lines ``Hand-off
read-back: PASS``). The compact's own checks read:

.. code-block:: text

   Utilization: the rectangular core starts at 65.7 %, within 63 to 67 %
   Clock tree: skew 29.1 ps
   Clock tree: skew within the limit of 31.0 ps
   Latency: at most 12 cycles from a first read, limit 13
   scan shift: 32 chains of 525 to 526 flops, 0 faults
   Ports: 26 ports of build/pnr_compact/final.v with the names, directions and widths of build/pnr_handshake/final.v
   Clock tree: skew 29.1 ps above the limit of 1.0 ps
   clock_skew_limit: fails on its bad input, as it must

The seven layouts came out with the final DEFs below (``sha256sum`` on the
clone; ``make check-release-defs`` held the first six):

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
     - as released
   * - line-start change, ``build/pnr_line_start/final.def``
     - ``61e32dca9cc3b7c57f93fbd02f0b9c90eb228d26aebf004d68e216234fff4126``
     - as released
   * - compact, ``build/pnr_compact/final.def``
     - ``8773cc48dfe862a2f35bb9113b9bbe88ca36c41bf32fdf8e6f6b1f91dcad7c46``
     - the work tree's layout that ``compact_signoff`` recorded; added to
       ``signoff/release_defs.sha256`` after 9d54eea

The seven sign-off runs; the line-start change's and the compact's with
``--release``:

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           1,186 s
   SIGNOFF PASS siamang_rbf_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults        1,253 s
   SIGNOFF PASS siamang_rbf_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults          1,302 s
   SIGNOFF PASS siamang_rbf_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults         1,294 s
   SIGNOFF PASS siamang_rbf_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults           1,318 s
   SIGNOFF PASS siamang_rbf_line_start: 30 passed; not applicable: antenna, rebuilt, levels, faults       1,334 s
   SIGNOFF PASS siamang_rbf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   1,210 s

(the times are each run's last check). Every run compared the lock; the
compact's has three items, the third its own limits file. The compact's
``record`` check compared its figures with its row in ``runs/signoff.csv``
(23 of 23 items passed), and its ``report.json`` differs from the recorded
run's only in the RTL simulation's run time.

Memory
~~~~~~

``scripts/memory_peak.py`` sampled the machine's memory in use
(``MemTotal - MemAvailable``) every 5 s over each pair and over the
compact's run (``build/signoff/memory.txt``)::

  release 1.0 and 1.1                    start 0.8 GiB  peak 39.7 GiB  254 samples
  grade and derivative                   start 0.9 GiB  peak 43.7 GiB  264 samples
  spare-cell base and line-start change  start 0.9 GiB  peak 43.8 GiB  270 samples
  compact, beside the own checks         start 0.9 GiB  peak 19.4 GiB  245 samples

The largest pair, the base and the change, took 43.8 GiB of the machine's
47 GB.

signoff run --release
---------------------

The compact's run inside ``make signoff`` had the release bars
(``report.json``: ``release`` true, verdict PASS, nothing left out):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 27 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 129 s
   PASS  crossings    5 of 5 items passed, 188 s
   PASS  bench        16 of 16 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 485 s
   PASS  routing      6 of 6 items passed, 640 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  electrical   13 of 13 items passed, 657 s
   PASS  slack        36 of 36 items passed, 659 s
   PASS  corners      11 of 11 items passed, 659 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  macros       11 of 11 items passed, 788 s
   PASS  coverage     3 of 3 items passed, 974 s
   PASS  exceptions   3 of 3 items passed, 990 s
   PASS  constrained  19 of 19 items passed, 991 s
   PASS  clocks       16 of 16 items passed, 991 s
   PASS  sdc          21 of 21 items passed, 991 s
   PASS  rtl          7 of 7 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  gatesim      24 of 24 items passed, 1164 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS siamang_rbf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The line-start change's run had the release bars too and passed as in
release 1.4 (30 passed, record 23 of 23).

What each run left out
----------------------

- ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not applicable to
  any configuration (the kit has no antenna rules, no rebuilt view is
  listed, no macro is a hardened block, no fault is listed), and ``frozen``
  to release 1.0 and the compact, which freeze nothing.
- SRAMs are black boxes in DRC and LVS, and their timing and power come from
  typical-only views and stated power, so every figure through them is an
  estimate. The DRC deck runs on a sample of the die's windows.
- The sign-off's RTL comparison compares with ``scan_en`` at 0 and leaves the
  scan outputs out; some compare points rest on random cycles (the own
  register-by-register proofs close them).
- The proof of the derivative against the release 1.1 RTL failed as listed;
  its stand-in passed.
- The compact's figures equal those of ``compact_signoff``, so its column in
  the README and ``runs/compact_closure.rst`` stand for this run as well.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
de0c23f in 427 s, started from a bare environment (only ``/usr/bin`` and
``/bin`` on ``PATH``, no ``FLOW_HOME``, ``HOME`` a missing folder), while the
builds of this run shared the machine. That commit holds the code of 9d54eea
with the sign-off lines of the compact's closure record added. An earlier
clean clone of 4b3cf28 passed in 416 s. CI leaves out the ``bench``,
``coverage`` and ``mutants`` checks of every configuration but release 1.0
and 1.1, which their full sign-offs above ran, the line-start change's
layout, which needs the routed base, and the compact's layout past
placement.
