Release 1.3
===========

Release 1.3 is commit 2f2fed8. It adds the low-power derivative of release
1.1 beside release 1.1 and the 1.1 GHz grade. A clean clone of it, beside the
locked files and with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff`` with an empty ``HOME``, and then
``signoff run signoff/siamang_rbf_lowpower.toml --release``. CI ran on
another clean clone (see the end).

make signoff
------------

``make signoff`` synthesized and laid out release 1.0 with its hand-off
views, made the change of release 1.1 on that database, built the grade and
the derivative in full with their views, ran the sign-offs of release 1.0
and 1.1 side by side and then those of the grade and the derivative (7 cores
each), then every own check on each layout with its bad inputs and the four
hand-off read-backs. It ended after 11,316 s (188.6 minutes) with exit 2 and
one failure, the known one:

.. code-block:: text

   Failed:
     check-equivalence-lowpower-release

That proof of the derivative's final netlist against the release 1.1 RTL
stopped at the first SRAM clock pin, as listed in the README:

.. code-block:: text

   Equivalence: FAIL, NOT-EQUIVALENT, 34972 of 34972 compare points, 0 register pairs, exit 1; 1 points differ;
   the designs differ at u_aperture.u_window_ram.u_ram.clk in frame 10; suspect cell
   u_aperture.u_window_ram.u_clock_gate.u_icg (ICGx1_ASAP7_75t_R); registers do not pair one to one

Its stand-in and the derivative's own proof passed:

.. code-block:: text

   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as
   enables 258 and 433, 328 s (build/pnr_lowpower/final.v against build/lowpower/src/design.json)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 16745 register pairs, clock gates taken as
   enables 258 and 433, 322 s (build/pnr_lowpower/final.v against build/handshake/src/design.json)

Every other own check passed on every layout, and each bad input failed as
it must (19 cases). The time is longer than release 1.2's 7,544 s because
the machine was shared: from the second pair on, a ``--release`` run, a
``--record`` run in the work tree and a CI run took cores beside it.

The four layouts came out as follows (``sha256sum`` on the clone's final
DEFs; ``make check-release-defs`` holds the first three):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
     - Against
   * - release 1.0, ``build/pnr/final.def``
     - ``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``
     - as released (``runs/release_1_0.rst``)
   * - release 1.1, ``build/pnr_handshake/final.def``
     - ``08ef41674c279dbf939a28a8ea1f020039ce4a7a15cf1abf7166d1b905ae30de``
     - as released (``runs/release_1_1.rst``)
   * - grade, ``build/pnr_1100mhz/final.def``
     - ``5fe9ccd0b727a6b9760f2644bc8f5e2c7259102f7eb8c6e7d9d2d1564ef08648``
     - as released (``runs/release_1_2.rst``)
   * - derivative, ``build/pnr_lowpower/final.def``
     - ``92b53602f64cbfab14e86ae2b46da89abbfcf55bea939a2563f8f106c6ee51b2``
     - the same as the work tree's build of 2f2fed8

The four sign-off runs, two at a time on 7 cores each:

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every run compared the lock (``PASS lock 3 of 3``). The derivative's check
lines are in ``runs/lowpower_signoff.rst``.

Memory
~~~~~~

``scripts/memory_peak.py`` sampled the machine's memory in use
(``MemTotal - MemAvailable``) every 5 s over each pair
(``build/signoff/memory.txt``)::

  release 1.0 and 1.1   start 10.7 GiB  peak 46.3 GiB  497 samples
  grade and derivative  start 0.7 GiB   peak 43.3 GiB  547 samples

The figure of the first pair is not that pair's alone: a sign-off run of the
derivative in the work tree on the same machine was still running when the
pair started, and was stopped two minutes in when the machine had 1 GB
left. The second pair ran with nothing else beside it but the work tree's
editing, so the largest pair, the grade and the derivative, took 43.3 GiB of
the machine's 47 GB, about 42.6 GiB more than at its start.

signoff run --release
---------------------

``signoff run -j 7 signoff/siamang_rbf_lowpower.toml --release --out
build/signoff_release_lowpower`` on the clone, started when the grade's and
the derivative's runs of ``make signoff`` had ended (beside that target's own
checks and a ``--record`` run of the same configuration in the work tree),
passed in 2,845 s with the lock compared and the record within its bounds
(the row then on record was that of the 199bc3e layout; the work tree's run
has since recorded the 2f2fed8 layout). A first try with ``--release
--record`` together stopped at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  design       14 of 14 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 365 s
   PASS  electrical   13 of 13 items passed, 367 s
   PASS  placement    4 of 4 items passed, 389 s
   PASS  corners      11 of 11 items passed, 396 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  grid         7 of 7 items passed, 408 s
   PASS  frozen       4 of 4 items passed, 425 s
   PASS  crossings    5 of 5 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 744 s
   PASS  equiv        6 of 6 items passed, 756 s
   PASS  exceptions   3 of 3 items passed, 1134 s
   PASS  constrained  19 of 19 items passed, 1136 s
   PASS  clocks       16 of 16 items passed, 1137 s
   PASS  sdc          21 of 21 items passed, 1138 s
   PASS  macros       11 of 11 items passed, 1297 s
   PASS  bench        16 of 16 items passed, 1392 s
   PASS  coverage     3 of 3 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1550 s
   PASS  routing      6 of 6 items passed, 1654 s
   PASS  rtl          7 of 7 items passed, 2052 s
   PASS  ir           2 of 2 items passed, 2241 s
   PASS  gatesim      24 of 24 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 2825 s
   PASS  mutants      2 of 2 items passed, 2828 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS siamang_rbf_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults


What each run left out
----------------------

- ``antenna``, ``rebuilt``, ``levels`` and ``faults`` are not applicable to
  any configuration (the kit has no antenna rules, no rebuilt view is
  listed, no macro is a hardened block, no fault is listed), and ``frozen``
  to release 1.0.
- SRAMs are black boxes in DRC and LVS, and their timing and power come from
  typical-only views and stated power, so every figure through them is an
  estimate. The DRC deck runs on a sample of the die's windows.
- The first pair's memory figure includes another run (above).
- The register-by-register proof of the derivative against the release 1.1
  RTL failed as listed in the README; its stand-in passed.

Release 1.1 against the derivative
----------------------------------

Both columns come from the sign-off runs of ``make signoff`` above, the own
checks of the same run, ``make hold-report``, ``make sram-clocks`` and
``make hold-trace`` on the same layouts (``runs/lowpower_closure.rst``), and
``make power-parts``.

=======================================  ========================  ========================
Figure                                   Release 1.1               Derivative
=======================================  ========================  ========================
setup, func, SS / TT / FF (ps)           +49.0 / +222.8 / +286.2   +42.1 / +200.9 / +259.1
hold, func, SS / TT / FF (ps)            +31.8 / +19.1 / +9.0      +14.7 / +11.2 / +5.1
setup, shift, SS / TT / FF (ps)          +924.8 / +950.3 / +960.8  +929.1 / +951.6 / +964.2
hold, shift, SS / TT / FF (ps)           +31.8 / +19.1 / +9.0      +14.7 / +11.2 / +5.1
worst setup path (SS)                    product_data[25] to       product_data[100] to
                                         half_sum[1][26]           half_sum[0][21]
worst hold path (FF)                     a lane's bank_address to  scan_in[30] to a scan
                                         a scan input              input of beat_count
synthesized cells                        50,389                    48,345
placed cells                             55,285                    53,109
cell area (um2)                          9,741.2                   9,623.7
clock gates                              258 (RTL)                 258 RTL, 9 SRAM, 175
                                                                   inferred
registers behind a gate                  63.8%                     78.1%
threshold mix (instances)                SLVT 2.3%                 SLVT 3.3%, LVT 11.4%,
                                                                   RVT 85.3%
hold buffers                             714                       580
power, total (mW)                        54.52                     34.00
sequential / clock / combinational (mW)  9.34 / 5.27 / 2.20        6.71 / 4.53 / 2.19
leakage (mW)                             1.19                      1.20
SRAMs from their views (mW)              25.42 (2.82 each)         8.27 (banks 0.83 to
                                                                   0.94, window 1.19)
SRAMs, stated power (mW)                 12.30                     12.30
static IR drop                           1.85% (13.0 mV)           0.89% (6.2 mV)
clock skew, sign-off / own check (ps)    31.7 / 31.0               21.0 / 26.0
insertion at SS, own check (ps)          214.7 to 245.6            255.5 to 281.5
lane stage spread (ps of 250)            123.0                     140.1
bench: beam sums a sample time           4.00                      4.00
bench: partial sum latency (cycles)      2                         2
bench: register access (apb_clk cycles)  5 from idle, 6 back to    5 from idle, 6 back to
                                         back                      back
bench: window access (apb_clk cycles)    5 to 8                    5 to 8
bank read to output (cycles)             12 from the first read    12 from the first read
coverage, mutants                        100%, 29 of 30, 20 of 20  100%, 29 of 30, 20 of 20
=======================================  ========================  ========================

Release 1.1's threshold mix beyond SLVT and its insertion delays come from
the own checks in the README's table. The workload's energy fell from
2,515 nJ to 1,569 nJ over its 46.1 us.

CI
--

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
75aeb1d with an empty ``HOME`` in 926 s, while the last own checks of
``make signoff`` shared the machine. That commit holds the code of 2f2fed8;
the commits between change records, documents and a comment of
``flow/lowpower.tcl``.
