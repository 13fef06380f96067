Release 1.0
===========

Release 1.0 is commit 91dbc20. A clean clone of it, with ``build/`` linked to
an empty folder under ``/var/cache``, ran ``make signoff`` and then
``signoff run --release``. CI ran on another clean clone of the same commit.

make signoff
------------

``make signoff`` synthesized, laid out, wrote the hand-off views, ran the
full sign-off (8 cores), the own checks, the hand-off read-back and every
check's bad inputs, and exited 0 after 2,828 s. The layout came out the same
as the one of ``closure_signoff``: the final DEF has the same sha256, and the
recorded figures matched ``runs/signoff.csv`` (the ``record`` check passed).
That sha256 is
``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``. A
rebuild at b2469f9, after the scan procedures moved into ``flow/scan.tcl``,
gave the same DEF, and every later rebuild of release 1.0 must keep it
(``runs/release_1_1.rst`` checks it again from a clean checkout).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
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
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
           note: neither Liberty nor the SDC limits fanout
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
           note: paths that touch fakeram7_64x28, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    5 of 5 items passed
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x28, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, rst_n
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x64, fakeram7_64x28 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 27 more
           note: not a full proof: 160 of 52167 compare points rest on 20000 random cycles (g_lane[0].u_lane.x_data[10], g_lane[3].u_lane.x_data[10], g_lane[5].u_lane.x_data[10] and 157 more)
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
   PASS  record       17 of 17 items passed
   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed:

.. code-block:: text

   Fanout: worst 24 sinks, limit 24, 0 registers over it
   VT share: SLVT 2.3 % of instances, limit 35.0 %
   Utilization: the L core starts at 51.8 %, within 48 to 56 %
   Balance: spread 123.0 ps, limit 250.0 ps (a quarter of the 1000 ps period)
   Clock tree: skew 31.1 ps
   Latency: at most 12 cycles from a first read, limit 13
   four-state: 0 unknown samples in 60 apb_clk cycles after both resets
   Scan chains: 16745 scan flops, 16745 on chains, lengths 523 to 524
   scan shift: 32 chains of 523 to 524 flops, 0 faults
   Hand-off read-back: PASS

and each own check and each read-back step failed on its bad input
(``floorplan_pins``, ``utilization_band``, ``vt_share``, ``fanout``,
``stage_balance``, ``lef``, ``gds``, ``liberty_arcs``, ``liberty_truncated``,
``timing``).

What it left out: ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had
nothing to judge, and the kit has no antenna rules. DRC ran on 84 of the 416
windows, the SRAMs are black boxes from their LEF in DRC and LVS, LVS traced
metal to the cells' pins without extracting devices, and 160 of 52,167 compare
points of the RTL comparison rest on random cycles.

signoff run --release
---------------------

``signoff run -j 8 signoff/siamang_rbf.toml --release --out
build/signoff_release`` then ran on the same build and passed in 1,733 s:

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines and notes were the same as those of the run above, line for
line, so it left out the same things. No item is pending, and the
configuration lists no fault for the release bars to plant.

CI
--

``.ci/run`` on a clean clone of commit 91dbc20, with an empty ``HOME``,
passed in 663 s (``make ci``: the sign-off's lock, design, bench, coverage and
mutants checks, the flow through placement with its checks, every own check
on its bad input, the equivalence of the placed netlist and the early
sign-off).
