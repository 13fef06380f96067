Closure sign-off
================

The layout of the closure work (RTL 8ed5de8, layout scripts of commit
9c64c73: the frozen outline, notch pins on tracks, scan chains stitched by
clock leaf, SRAMs clocked ahead of their leaves, the ECO stage) was run
through the whole sign-off with ``--record``, which rewrote
``runs/signoff.csv``. The verdict was SIGNOFF PASS, in about 46 minutes on 6
cores beside other runs. The configuration then had no ``patience`` setting,
so the RTL comparison left 712 points on random cycles; the release run has
``patience = 4`` (``runs/equivalence_points.rst``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
           note: latches that are listed: 1
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 20
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
           note: not a full proof: 712 of 52167 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_focus.error_state[1][0], g_lane[0].u_lane.u_focus.error_state[1][11], g_lane[0].u_lane.u_focus.error_state[1][12] and 709 more)
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x64
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
           note: 51112 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
           note: survivor 5 (all): rtl/rbf_clock_gate.sv:9: u_ingress.g_queue[0].g_entry[0].u_gate.clk inverted at pin CLK of u_regs.g_steer[53].u_gate.u_icg
           note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS siamang_rbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_pass``
     - ``closure_signoff``
   * - Setup slack, func, SS
     - +51.1 ps
     - +48.9 ps
   * - Hold slack, FF
     - +7.4 ps
     - +9.0 ps
   * - Die area (limit 40,465 um2)
     - 40,464.7 um2
     - 40,464.7 um2
   * - Cell area
     - 10,071.1 um2
     - 9,731.1 um2
   * - Placed cells
     - 60,593
     - 55,055
   * - Hold buffers
     - 6,325
     - 671
   * - Wire length
     - 383,070 um
     - 357,765 um
   * - Power at TT
     - 54.88 mW
     - 54.71 mW
   * - IR drop
     - 1.86%
     - 1.85%
   * - Mutants caught
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20

The own checks passed on the same layout (``make checks``): fan-out worst 24
of 24, SLVT 2.3%, the L core at 51.8% with every quarter under 60%, stage
balance spread 123.0 ps of 250 ps, skew 31.1 ps, bank read to output at most
12 cycles, no control output unknown after reset on the RTL and the
synthesized netlist, and a pattern through all 32 chains of the final
netlist. The hand-off read-back passed (``runs/handoff_readback.rst``), and
three more DRC draws passed (``runs/drc_seeds.rst``).

Not run here: the ``rebuilt``, ``levels`` and ``faults`` checks have nothing
to judge (no committed views, no hardened blocks, no listed faults), and the
kit has no antenna rules.
