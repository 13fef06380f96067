Low-power derivative sign-off
=============================

The derivative's layout is ``make lowpower`` at commit 2f2fed8: the RTL
patch ``eco/lowpower/rtl.patch``, synthesis with clock gates of 8 to 64
flops, and the tree and scan settings of ``flow/lowpower.tcl`` (wrapper gates
tapped four levels above the nearest leaf). Its final DEF has sha256
``92b53602f64cbfab14e86ae2b46da89abbfcf55bea939a2563f8f106c6ee51b2`` in the
work tree and in a clean clone. The run below is the derivative's sign-off
inside ``make signoff`` on the clean clone of 2f2fed8
(``signoff run -j 7 signoff/siamang_rbf_lowpower.toml``, beside the grade's),
with the lock compared. The layout that was signed off first, at 199bc3e,
and how this one came from it are in ``runs/lowpower_closure.rst``.

.. image:: siamang_rbf_lowpower_layout.png

Check lines
-----------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 100 s
  PASS  structure    7 of 7 items passed, 122 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  parasitics   3 of 3 items passed, 365 s
  PASS  electrical   13 of 13 items passed, 367 s
  PASS  slack        36 of 36 items passed, 396 s
  PASS  placement    4 of 4 items passed, 397 s
  PASS  corners      11 of 11 items passed, 416 s
  PASS  grid         7 of 7 items passed, 426 s
  PASS  frozen       4 of 4 items passed, 433 s
  PASS  crossings    5 of 5 items passed, 469 s
  PASS  equiv        6 of 6 items passed, 545 s
  PASS  lvs          7 of 7 items passed, 714 s
  PASS  macros       11 of 11 items passed, 1074 s
  PASS  exceptions   3 of 3 items passed, 1092 s
  PASS  constrained  19 of 19 items passed, 1093 s
  PASS  clocks       16 of 16 items passed, 1093 s
  PASS  sdc          21 of 21 items passed, 1094 s
  PASS  coverage     3 of 3 items passed, 1256 s
  PASS  bench        16 of 16 items passed, 1258 s
  PASS  routing      6 of 6 items passed, 1702 s
  PASS  rtl          7 of 7 items passed, 1817 s
  PASS  power        4 of 4 items passed, 2135 s
  PASS  gatesim      24 of 24 items passed, 2187 s
  PASS  ir           2 of 2 items passed, 2408 s
  PASS  drc          3 of 3 items passed, 2713 s
  PASS  mutants      2 of 2 items passed, 2716 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS siamang_rbf_lowpower: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against release 1.1
---------------------------

Both columns come from the same ``make signoff`` on the clean clone of
2f2fed8 (release 1.1: ``signoff/siamang_rbf_handshake.toml``).

======================================  ================  ================
figure                                  release 1.1       derivative
======================================  ================  ================
power_mw (workload, TT)                 54.52             34.00
standard cells (seq + clock + comb)     16.81             13.43
setup slack, func, SS / TT / FF (ps)    +49.0 / +222.8    +42.1 / +200.9
                                        / +286.2          / +259.1
hold slack, func, SS / TT / FF (ps)     +31.8 / +19.1     +14.7 / +11.2
                                        / +9.0            / +5.1
shift, setup SS / hold FF (ps)          +924.8 / +9.0     +929.1 / +5.1
synthesized cells                       50,389            48,345
placed cells                            55,285            53,109
cell area (um2)                         9,741.2           9,623.7
wire length (um)                        360,257           355,130
static IR drop                          1.85% (13.0 mV)   0.89% (6.2 mV)
======================================  ================  ================

The worst setup path is ``u_apodize.product_data[100]`` to
``u_reduce.half_sum[0][21]`` (+42.1 ps, release 1.1 +49.0 ps on the same
stage), and the worst hold path ``scan_in[30]`` into a scan input of
``u_ingress.beat_count`` (+5.1 ps at FF; release 1.1 +9.0 ps on a lane's
scan link). The figures ``power_mw`` and ``standard_cell_power_mw`` meet the
configuration's goals of 35.0 and 14.0 mW (``goals``, 6 of 6).

Earlier runs
------------

- ``signoff_lowpower_sram``, on the RTL with the scan_en tree at 24 loads a
  buffer, failed ``electrical``: four scan_en tree pins at 338 ps against
  the 320 ps slew limit at SS, since the gates' test enables load scan_en.
  The derivative's tree takes 16 loads a buffer. That run gave 34.52 mW and
  13.95 mW.
- ``lowpower_signoff`` at 199bc3e (392 gates of 4 to 8 flops, tap three
  levels up) passed with 34.13 mW, 13.56 mW, setup +50.3 ps and hold
  +8.7 ps, and 1,146 hold buffers; ``runs/lowpower_closure.rst`` has why the
  layout was changed.

Own checks
----------

On the layout of 2f2fed8, in the work tree and again in ``make signoff`` of
the clean clone (``runs/release_1_3.rst``): fan-out 24, SLVT 3.3%,
utilization 51.5% with every quarter under 60%, stage spread 140.1 of
250 ps, clock skew 26.0 ps with insertion 255.5 to 281.5 ps at SS, bank read
to output at most 12 cycles from a first read, 16,745 scan flops on 32
chains of 523 to 524 shifted clean, four-state in both power-up orders,
the final netlist proved against the derivative's RTL (34,999 of 34,999
points, 16,754 register pairs, 258 and 433 gates taken as enables), the
stand-in proof against the release 1.1 RTL (34,972 of 34,972 points), the
abstract LEF equal to release 1.1's, and the hand-off read-back.

Not run or open
---------------

- The proof of the final netlist against the release 1.1 RTL with the
  gates as enables (``make check-equivalence-lowpower-release``) fails:
  the checker takes a clock gate as an enable only in front of flops and
  compares each SRAM at its pins, and reports the first difference at
  ``u_aperture.u_window_ram.u_ram.clk`` (frame 10). Open.
- No register enables were added to the RTL; 1,144 quiet flops (1.36 mW in
  release 1.1) stay clocked in every cycle (``runs/quiet_registers_1_1.rst``).
- Every SRAM figure, timing and power, rests on the typical-only fakeram
  views and the stated SRAM power, so it is an estimate.
