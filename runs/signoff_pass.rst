Sign-off pass
=============

The layout of the second full sign-off (RTL 8ed5de8, layout scripts of
70e4b45) was run through the whole sign-off again with the configuration of
commit 442c191 and ``--record``, which wrote ``runs/signoff.csv``. The verdict
was SIGNOFF PASS: every check passed or had nothing to judge.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed
         note: survivor 2 (all): rtl/rbf_focus.sv:78: bit 16 of 'read_error = read_error | (error_state[c] & {{(ERROR_BITS - ERROR_LOW){channel_error[1][c]}},' stuck
         note: survivor 5 (all): rtl/rbf_clock_gate.sv:9: u_ingress.g_queue[0].g_entry[0].u_gate.clk inverted at pin CLK of u_regs.g_steer[53].u_gate.u_icg
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
         note: compared only with scan_en = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  rtl          7 of 7 items passed
         note: compared only with scan_en = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  structure    7 of 7 items passed
         note: latches that are listed: 1
         note: constant outputs that are listed: 1
   PASS  crossings    5 of 5 items passed
         note: mode shift only shifts scan chains, and was not searched
         note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   N/A   frozen       0 of 0 items passed
         note: the configuration freezes nothing
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   antenna      0 of 0 items passed
         note: the kit has no antenna rules
   PASS  power        4 of 4 items passed
         note: activity comes from a run without cell delays, so glitch power is left out
         note: the power of fakeram_256x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  drc          3 of 3 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x64
         note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
         note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x64
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  corners      11 of 11 items passed
         note: one set of RC rules serves the slow and the fast corner
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
         note: neither Liberty nor the SDC limits fanout
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt      0 of 0 items passed
         note: no [[rebuilt]] view is listed
   N/A   levels       0 of 0 items passed
         note: no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       0 of 0 items passed
         note: no [[fault]] is listed for this run
   N/A   record       0 of 0 items passed
         note: 15 figures were written to runs/signoff.csv, not compared

Figures of this run: setup slack +51.1 ps (func, SS), hold slack +7.4 ps (FF),
clock skew 21.9 ps, IR drop 1.86%, power 54.9 mW, 60,593 placed cells, 0 DRC
violations, mutants 27 of 30 and 20 of 20 in control logic.

What this run did not check, or checked only in part:

- DRC ran on 84 of the die's 416 windows of 10 um, as the command draws
  them; ``--seed`` draws others.
- The SRAMs are black boxes from their LEF in DRC and LVS, their timing views
  are typical only (derated by 10%), and their power is the stated 1.5 mW a
  bank and 0.3 mW for the window memory, so slack through them, power and IR
  drop are estimates.
- ``record`` wrote the figures and compared none; the next full run compares
  against them.
- Three mutants survived: the reset value of write queue 0 (a stray write
  that the written-count rule hides), a stuck bit 16 of the focus error term
  (reached only by lines of thousands of frames) and an inverted clock at one
  steering register's clock gate (a half-cycle shift that no port shows).

Clean checkout
--------------

``make signoff`` was then run in a fresh clone of commit 9d935e6, which did
not yet hold ``runs/signoff.csv``. It rebuilt everything from synthesis to
GDS and the hand-off views in 57 minutes and gave

.. code-block:: text

   SIGNOFF FAIL siamang_rbf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed

``record`` failed only because that commit had no recorded figures. Every
figure that ``runs/signoff.csv`` holds came out the same in that rebuild
(setup slack 0.051093 ns, hold slack 0.007385 ns, 50,274 synthesized cells,
68,888 timed endpoints, 383,070 um of wire), and all eight own checks passed
again.
