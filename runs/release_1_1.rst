Release 1.1
===========

Release 1.1 is commit 4782dd9. A clean clone of it, with ``build/`` linked to
an empty folder under ``/var/cache``, ran ``make signoff`` and then
``signoff run signoff/siamang_rbf_handshake.toml --release``. CI ran on
another clean clone of the same commit.

make signoff
------------

``make signoff`` synthesized release 1.0, laid it out, wrote its hand-off
views, then built the patched copy, synthesized it, copied the changed cones
into the release 1.0 database and finished the change with its own views. It
ran both sign-off configurations side by side (7 cores each), the own checks
on both layouts, both hand-off read-backs and every check's bad inputs, and
exited 0 after 4,721 s (78.7 minutes).

Release 1.0 came out as before. Its final DEF has the sha256
``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``, the
figure that ``runs/release_1_0.rst`` gives, read with ``sha256sum`` on
``build/pnr/final.def`` of this clone, and its configuration gave SIGNOFF
PASS with the ``record`` check within 2% of ``closure_signoff``. The final
DEF of the change has the sha256
``08ef41674c279dbf939a28a8ea1f020039ce4a7a15cf1abf7166d1b905ae30de``, the same
as in ``handshake_signoff``, so the change rebuilds exactly.

In ``make signoff``, ``lock`` had no locked files beside the clone to compare
and read N/A. For the ``--release`` run below, the locked files were there and
``lock`` compared them.

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_handshake: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The change's check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 612 changes
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 157 of 52332 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): inverted clock at pin CLK of u_regs.g_steer[53].u_gate.u_icg
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed

The own checks, each on its layout, and their bad inputs:

.. code-block:: text

   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 43 s (build/pnr/final.v against design.json)
   Equivalence case and_as_or: fails as it must, NOT-EQUIVALENT, 13 points differ
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 46 s (build/pnr_handshake/final.v against build/handshake/src/design.json)
   four_state_release_apb_first: fails on its bad input, as it must
   four_state_release_core_first: fails on its bad input, as it must
   handshake_frozen: fails on its bad input, as it must
   Hand-off read-back: PASS   (release 1.0 views)
   Hand-off read-back: PASS   (release 1.1 views)

Fan-out, SLVT share, stage balance, clock tree, latency and scan shift
passed on both layouts, the four-state test of the change passed on its RTL
and its final netlist in each power-up order, and the release 1.0 four-state
test passed on release 1.0.

signoff run --release
---------------------

``signoff run signoff/siamang_rbf_handshake.toml --release`` on the same
clone, after ``make signoff``, with the locked files beside the clone, gave
SIGNOFF PASS in 2,325 s (7 cores), with ``lock`` compared and the same
check lines as above otherwise.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS siamang_rbf_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Both columns come from the two sign-off runs of this clone, in ps where not
stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, SS / FF
     - +48.9 / +285.7
     - +49.0 / +286.2
   * - Setup, shift, SS / FF
     - +924.7 / +960.7
     - +924.8 / +960.8
   * - Hold, func, SS / FF
     - +31.8 / +9.0
     - +31.8 / +9.0
   * - Hold, shift, SS / FF
     - +31.8 / +9.0
     - +31.8 / +9.0
   * - Synthesized cells
     - 50,274
     - 50,389 (the patched copy; the layout keeps release 1.0 cones outside
       the change)
   * - Placed cells
     - 55,055
     - 55,285
   * - Cell area
     - 9,731.1 um2
     - 9,741.2 um2
   * - Wire length
     - 357,765 um
     - 360,257 um
   * - Power, an estimate
     - 54.71 mW
     - 54.52 mW
   * - Hold buffers (``make hold-report``)
     - 671
     - 714 (97 removed with the old cones, 140 added)
   * - Clock skew (sign-off)
     - 31.6
     - 31.7
   * - Cells added, removed, moved, resized (``frozen``)
     - n/a
     - 842, 612, 0, 0
   * - Nets rerouted (``frozen``)
     - n/a
     - 2,172
   * - Ports, pins, pin order, outline, clock tree (``frozen``)
     - n/a
     - 0 changes each

Worst paths
-----------

The tables come from the two sign-off runs of ``make signoff`` on the clean
clone of 4782dd9, printed by ``make worst-paths WORST_PATHS_RUN=<run folder>``
(``scripts/worst_paths.py``). Each timing run of the sign-off writes two kinds
of path file in ``timing/func/SS`` and ``timing/func/FF``. ``setup.rpt`` and
``hold.rpt`` hold the five worst paths of each path group (``clk``,
``apb_clk`` and the bounded paths) in full, and ``sta.tsv`` lists every
endpoint with its slack and start point. The script ranks the endpoints from
``sta.tsv`` and counts the depth on the printed path. At SS only the five
worst ``clk`` paths are printed, so the endpoints ranked 6 to 10 have a slack
and a start point but no depth (n/a). The other ten paths of ``setup.rpt``
belong to ``apb_clk`` and to the bounded paths, at +141 ps or more, and are
not among the ten worst.

Depth is the number of cells on the data path whose output the path passes
through, from the launching flop's output to the capturing pin. The launching
flop is not counted, while inverters, repeaters and hold buffers are. A full
adder counts once each time the path passes through it.

Release 1.0
~~~~~~~~~~~

.. list-table:: Setup, func, SS, release 1.0
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][26]$_DFF_P_/D``
     - u_reduce
     - +48.9
     - 22
   * - ``u_apodize.sample[1][0]$_SDFF_PP0_``
     - ``u_apodize.product_data[167]$_DFF_P_/D``
     - u_apodize
     - +52.1
     - 23
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][24]$_DFF_P_/D``
     - u_reduce
     - +52.5
     - 22
   * - ``u_apodize.product_data[125]$_DFF_P_``
     - ``u_reduce.half_sum[0][26]$_DFF_P_/D``
     - u_reduce
     - +52.6
     - 23
   * - ``u_apodize.sample_weight_copy[5][7]$_SDFF_PP0_``
     - ``u_apodize.product_data[73]$_DFF_P_/D``
     - u_apodize
     - +53.3
     - 18
   * - ``u_apodize.product_data[125]$_DFF_P_``
     - ``u_reduce.half_sum[0][25]$_DFF_P_/D``
     - u_reduce
     - +56.0
     - n/a
   * - ``u_apodize.sample_weight[7][10]$_SDFF_PP0_``
     - ``u_apodize.product_data[16]$_DFF_P_/D``
     - u_apodize
     - +56.4
     - n/a
   * - ``u_apodize.sample_weight_copy[2][4]$_SDFF_PP0_``
     - ``u_apodize.product_data[149]$_DFF_P_/D``
     - u_apodize
     - +56.9
     - n/a
   * - ``u_apodize.sample[3][8]$_SDFF_PP0_``
     - ``u_apodize.product_data[123]$_DFF_P_/D``
     - u_apodize
     - +58.1
     - n/a
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][25]$_DFF_P_/D``
     - u_reduce
     - +58.6
     - n/a

.. list-table:: Hold, func, FF, release 1.0
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``g_lane[7].u_lane.bank_address[3]$_DFF_P_``
     - ``g_lane[6].u_lane.bank_samples[41]$_DFF_P_/SI``
     - g_lane[6]
     - +9.0
     - 0
   * - ``u_regs.g_focus[11].word[10]$_DFF_P_``
     - ``u_regs.g_focus[9].word[10]$_DFF_P_/SI``
     - u_regs
     - +9.7
     - 0
   * - ``g_lane[7].u_lane.steer[12][4]$_DFF_P_``
     - ``u_regs.g_steer[124].word[4]$_DFF_P_/SI``
     - u_regs
     - +9.8
     - 0
   * - ``u_ingress.g_queue[3].g_entry[2].samples[59]$_DFF_P_``
     - ``u_ingress.g_queue[3].g_entry[3].samples[59]$_DFF_P_/SI``
     - u_ingress
     - +9.9
     - 0
   * - ``u_ingress.g_queue[2].g_entry[3].samples[16]$_DFF_P_``
     - ``u_ingress.g_queue[2].g_entry[4].samples[6]$_DFF_P_/SI``
     - u_ingress
     - +9.9
     - 0

Release 1.1
~~~~~~~~~~~

.. list-table:: Setup, func, SS, release 1.1
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][26]$_DFF_P_/D``
     - u_reduce
     - +49.0
     - 22
   * - ``u_apodize.sample[1][0]$_SDFF_PP0_``
     - ``u_apodize.product_data[167]$_DFF_P_/D``
     - u_apodize
     - +52.1
     - 23
   * - ``u_apodize.product_data[125]$_DFF_P_``
     - ``u_reduce.half_sum[0][26]$_DFF_P_/D``
     - u_reduce
     - +52.6
     - 23
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][24]$_DFF_P_/D``
     - u_reduce
     - +52.7
     - 22
   * - ``u_apodize.sample_weight_copy[5][7]$_SDFF_PP0_``
     - ``u_apodize.product_data[73]$_DFF_P_/D``
     - u_apodize
     - +53.3
     - 18
   * - ``u_apodize.product_data[125]$_DFF_P_``
     - ``u_reduce.half_sum[0][25]$_DFF_P_/D``
     - u_reduce
     - +56.0
     - n/a
   * - ``u_apodize.sample_weight[7][10]$_SDFF_PP0_``
     - ``u_apodize.product_data[16]$_DFF_P_/D``
     - u_apodize
     - +56.4
     - n/a
   * - ``u_apodize.sample_weight_copy[2][4]$_SDFF_PP0_``
     - ``u_apodize.product_data[149]$_DFF_P_/D``
     - u_apodize
     - +56.9
     - n/a
   * - ``u_apodize.sample[3][8]$_SDFF_PP0_``
     - ``u_apodize.product_data[123]$_DFF_P_/D``
     - u_apodize
     - +58.1
     - n/a
   * - ``u_apodize.product_data[25]$_DFF_P_``
     - ``u_reduce.half_sum[1][25]$_DFF_P_/D``
     - u_reduce
     - +58.7
     - n/a

.. list-table:: Hold, func, FF, release 1.1
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``g_lane[7].u_lane.bank_address[3]$_DFF_P_``
     - ``g_lane[6].u_lane.bank_samples[41]$_DFF_P_/SI``
     - g_lane[6]
     - +9.0
     - 0
   * - ``u_regs.g_focus[11].word[10]$_DFF_P_``
     - ``u_regs.g_focus[9].word[10]$_DFF_P_/SI``
     - u_regs
     - +9.7
     - 0
   * - ``g_lane[7].u_lane.steer[12][4]$_DFF_P_``
     - ``u_regs.g_steer[124].word[4]$_DFF_P_/SI``
     - u_regs
     - +9.8
     - 0
   * - ``u_ingress.g_queue[3].g_entry[2].samples[59]$_DFF_P_``
     - ``u_ingress.g_queue[3].g_entry[3].samples[59]$_DFF_P_/SI``
     - u_ingress
     - +9.9
     - 0
   * - ``u_ingress.g_queue[2].g_entry[3].samples[16]$_DFF_P_``
     - ``u_ingress.g_queue[2].g_entry[4].samples[6]$_DFF_P_/SI``
     - u_ingress
     - +9.9
     - 0

What limits them
~~~~~~~~~~~~~~~~

Setup is limited by the same arithmetic in both layouts, and the change moved
none of these endpoints by more than 0.11 ps. Five of the ten are the
apodization multiply, from a sample or weight register through the
partial-product gates and full-adder chains into ``product_data`` (18 and 23
cells on the two printed paths). The other five are the first stage of the
adder tree, where the four products of one arm are summed into ``half_sum``
through full-adder chains and a carry chain of majority and AO21 cells into
the top bits 24 to 26 (22 to 23 cells on the three printed paths). The next
groups in ``sta.tsv`` are further off: the ingress decode from
``s_axis_tdest[4]`` into ``u_ingress.main_hot`` at +101.2 ps (release 1.1:
+102.7 ps), and the SRAM read into ``blend_step`` of ``g_lane[2]`` at +130.0
ps (+130.1 ps), an estimate on the typical-only SRAM view.

The five worst hold endpoints at FF are scan connections, the output of one
flop wired straight to the scan input (SI) of the next flop in its chain, with
no cell between them. The sign-off times the check at SI in mode func as
well, although ``scan_en`` is held at 0 there. Every capturing flop is clocked
through a clock gate (the lane write gate, a register word gate or an ingress
queue entry gate), so its clock arrives later than the launching flop's, and
each path keeps +9.0 to +9.9 ps after the 10 ps hold uncertainty. They are the
same paths in both layouts.

Power by part
-------------

The power check of each run writes the power of every instance to
``power/instances.tsv`` (internal, switching, leakage and total, from the
workload's activity at TT) and lists the registers and clock drivers in
``power/clocks.log``. ``power/power.log`` itself holds only the pin count.
``make power-parts`` (``scripts/power_parts.py``) sums the table by part and
adds the stated SRAM power of the specification's limits (``macro_mw``:
1.5 mW a delay bank and 0.3 mW the window memory, at 1.0 GHz), which the
sign-off adds to every instance of the macro on top of its Liberty power. The
totals are the power figures of each run's ``report.json``. Both columns come
from the ``make signoff`` run on the clean clone of 4782dd9.

.. list-table:: Power by part, workload at TT
   :header-rows: 1

   * - Part (mW)
     - Release 1.0
     - Release 1.1
   * - Internal (cells and SRAM Liberty)
     - 35.75
     - 35.65
   * - Switching
     - 5.47
     - 5.38
   * - Leakage
     - 1.19
     - 1.19
   * - SRAM stated power (macro_mw)
     - 12.30
     - 12.30
   * - Total
     - 54.71
     - 54.52
   * - Clock network
     - 5.28
     - 5.27
   * - Sequential
     - 9.41
     - 9.34
   * - Combinational
     - 2.30
     - 2.20
   * - Macro (SRAM)
     - 37.72
     - 37.72
   * - Macro, from the SRAM Liberty
     - 25.42
     - 25.42
   * - SRAM instances
     - 8 fakeram_256x64, 1 fakeram7_64x28
     - 8 fakeram_256x64, 1 fakeram7_64x28

In release 1.1, 37.72 of the 54.52 mW (69%) rest on the SRAMs, but only 12.30
mW of that is the stated power (8 × 1.5 mW + 0.3 mW). The other 25.42 mW are
modelled by the kit's SRAM Liberty views: 24.22 mW of internal power, 1.16 mW
of leakage (0.129 mW an instance) and 0.03 mW of switching on the pins. That
internal power is a fixed energy on the clock pin at every edge, 2.69 mW an
instance at 1.0 GHz, so it follows the clock and not the reads and writes.
Each delay bank thus counts 4.33 mW, nearly three times the 1.5 mW that the
specification states for it. The cells themselves take 16.81 mW (clock network
5.27, sequential 9.34, combinational 2.20 mW), computed from the workload's
activity and the extracted parasitics. The whole figure stays an estimate.

CI
--

``.ci/run`` on a clean clone of 4782dd9 with an empty ``HOME`` passed in
848 s (14.1 minutes), while the ``--release`` run shared the machine. It ran
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of both
configurations side by side (``lock`` compared, 3 of 3 and 2 of 2 items),
the flow through placement with its checks, every own check's bad input,
the equivalence of the placed netlist and the early sign-off.

What the runs left out
----------------------

- ``lock`` read N/A in ``make signoff``, which had no locked files beside
  the clone to compare. The ``--release`` run and CI compared them.
- ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and the kit
  has no antenna rules.
- DRC ran on 84 of 416 windows in each configuration, and the SRAMs are
  black boxes in DRC and LVS. LVS traces metal to the cells' pins and
  extracts no device.
- The sign-off's RTL comparison left 160 points (release 1.0) and 157 points
  (release 1.1) on random cycles. The own register-by-register proof closed
  every point on both.
- SRAM timing, power and IR drop are estimates on typical-only views and
  stated power.
- The sign-off prints five paths of each path group, so the setup endpoints
  ranked 6 to 10 have no logic depth in the record.
- The testbench of the ``--release`` run and of ``make signoff`` is the
  patch of commit df774f4, with the short core resets; ``handshake_signoff``
  recorded its figures with the patch of d2b00bf, and the ``record`` check
  held them within 2%.
