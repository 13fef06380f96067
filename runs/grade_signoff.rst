1.1 GHz grade: sign-off
=======================

``grade_signoff`` is the full sign-off of the grade's second layout
(``grade_trial.rst``), built from commit bffbb77, with the testbench patch
of bfe7a1e: ``signoff run signoff/siamang_rbf_1100mhz.toml --record``, on 7
cores, in 2,287 s. It gave SIGNOFF PASS and wrote the grade's row of
``runs/signoff.csv``. The configuration includes the grade's limits (``clk``
at 0.909 ns, 1.65 mW a bank and 0.33 mW the window memory, partial-sum
latency exactly 2 cycles) and freezes ports, pins, pin order and outline
against release 1.1's final DEF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 380 s
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  power        4 of 4 items passed, 1017 s
   PASS  bench        16 of 16 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  rtl          7 of 7 items passed, 1580 s
           note: not a full proof: 153 of 52392 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 1866 s
   PASS  drc          3 of 3 items passed, 2270 s
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_beam_sums_per_sample=4 bench_psum_latency_cycles=2 bench_register_access_cycles=6
            bench_register_first_access_cycles=5 bench_window_access_min_cycles=5 bench_window_access_max_cycles=7
            synth_cells=50560 cell_area_um2=9765.6 power_mw=59.957 period_ns=0.909 setup_slack_ns=0.026647
            hold_slack_ns=0.005554
   SIGNOFF PASS siamang_rbf_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed too (lock, size, structure, design, parasitics,
electrical, corners, equiv, lvs, grid, crossings, placement, exceptions,
constrained, clocks, sdc, coverage, macros, routing).

Worst paths
-----------

The tables are printed by ``make worst-paths
WORST_PATHS_RUN=build/signoff/grade_signoff`` from the run's own timing
reports, as in ``release_1_1.rst``. The sign-off prints five full paths per
group, so the setup endpoints ranked 6 to 10 have no depth.

.. list-table:: Setup, func, SS, 1.1 GHz grade
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``u_apodize.product_data[87]$_DFF_P_``
     - ``u_reduce.half_sum[1][25]$_DFF_P_/D``
     - u_reduce
     - +26.6
     - 19
   * - ``u_apodize.sample_weight[3][4]$_SDFF_PP0_``
     - ``u_apodize.product_data[123]$_DFF_P_/D``
     - u_apodize
     - +28.3
     - 19
   * - ``u_apodize.sample[6][7]$_SDFF_PP0_``
     - ``u_apodize.product_data[48]$_DFF_P_/D``
     - u_apodize
     - +33.6
     - 20
   * - ``u_apodize.product_data[188]$_DFF_P_``
     - ``u_reduce.half_sum[0][25]$_DFF_P_/D``
     - u_reduce
     - +35.9
     - 16
   * - ``u_apodize.sample_weight[0][0]$_SDFF_PP0_``
     - ``u_apodize.product_data[198]$_DFF_P_/D``
     - u_apodize
     - +36.9
     - 19
   * - ``u_aperture.origin[0][1]$_DFF_P_``
     - ``u_aperture.edge_sum[0][15]$_DFF_P_/D``
     - u_aperture
     - +37.8
     - n/a
   * - ``u_apodize.sample_weight[3][4]$_SDFF_PP0_``
     - ``u_apodize.product_data[122]$_DFF_P_/D``
     - u_apodize
     - +38.6
     - n/a
   * - ``u_apodize.sample_weight[4][0]$_SDFF_PP0_``
     - ``u_apodize.product_data[98]$_DFF_P_/D``
     - u_apodize
     - +39.3
     - n/a
   * - ``u_apodize.sample_weight[3][4]$_SDFF_PP0_``
     - ``u_apodize.product_data[124]$_DFF_P_/D``
     - u_apodize
     - +40.7
     - n/a
   * - ``u_apodize.sample_weight[4][0]$_SDFF_PP0_``
     - ``u_apodize.product_data[97]$_DFF_P_/D``
     - u_apodize
     - +41.9
     - n/a

5 of these endpoints have no path in SS/setup.rpt, so their depth is n/a.

.. list-table:: Hold, func, FF, 1.1 GHz grade
   :header-rows: 1

   * - Start point
     - End point
     - Unit
     - Slack (ps)
     - Depth
   * - ``g_lane[0].u_lane.steer[11][4]$_DFF_P_``
     - ``u_regs.g_steer[10].word[4]$_DFF_P_/SI``
     - u_regs
     - +5.6
     - 0
   * - ``scan_in[19]``
     - ``u_regs.g_focus[15].word[0]$_DFF_P_/SI``
     - u_regs
     - +5.6
     - 2
   * - ``u_apodize.g_lane[2].weight[6][8]$_DFF_P_``
     - ``u_apodize.g_lane[0].weight[4][1]$_DFF_P_/SI``
     - u_apodize
     - +6.6
     - 0
   * - ``u_ingress.g_queue[6].g_entry[4].samples[18]$_DFF_P_``
     - ``u_ingress.g_queue[7].g_entry[4].samples[18]$_DFF_P_/SI``
     - u_ingress
     - +6.6
     - 0
   * - ``u_regs.g_misc[6].word[11]$_DFF_P_``
     - ``u_regs.element_base[6]$_SDFFE_PP0P_/SI``
     - u_regs
     - +6.6
     - 0


The setup paths are the ones that the plan expected at the top: the
apodization multiply (sample times weight into ``product_data``) and the
first adder stage of the reduction (``product_data`` into ``half_sum``),
both full-adder trees of 16 to 20 stages. They lose 22 ps against release
1.1 (+49.0 ps at 1.0 GHz) rather than the 91 ps of the shorter period,
because synthesis at 909 ps and the repair put more LVT and SLVT on them.
The worst hold endpoints are scan links, a flop's output straight into the
next flop's scan input, checked in functional mode as well, at +5.6 to
+6.6 ps.

The other paths that the plan tracked:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1, 1.0 GHz
     - Grade, 0.909 ns
   * - bank read data to ``blend_step`` (an estimate: typical-only SRAM view)
     - +130.1 ps
     - +156.2 ps
   * - ``s_axis_tdest`` to ``u_ingress.main_hot``
     - +102.7 ps
     - +43.6 ps
   * - core registers to ``psum_out_data`` (at its output register)
     - +106.3 ps
     - +121.0 ps

The bank read stage keeps +156.2 ps on the derated typical view, so it would
take an access of about 240 + 156 = 396 ps before it failed, against the
279 ps that the specification derives from the architecture's figures. The
layout put the blend registers closer to the banks' read pins than the plan
assumed. The figure is an estimate all the same, since the SRAM view is
typical only.

Threshold mix and hold buffers
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Grade
   * - SLVT / LVT / RVT, synthesized netlist
     - 1.3% / 9.7% / 89.0%
     - 1.9% / 11.9% / 86.2%
   * - SLVT / LVT / RVT, final layout (``check-vt``)
     - 2.3% / 10.2% / 87.5%
     - 5.4% / 11.5% / 83.1%
   * - hold buffers, scan shift
     - 340
     - 221
   * - hold buffers, SRAM inputs
     - 151
     - 150
   * - hold buffers, port inputs
     - 74
     - 92
   * - hold buffers, functional
     - 149
     - 231
   * - hold buffers, total (``make hold-report``)
     - 714
     - 694

The grade spends its SLVT budget on the adder trees by repair, at 5.4% of
35% allowed. It needs no more hold padding than release 1.1, because the
tree of the second layout does not clock the lanes' steering copies late
(``grade_trial.rst``). Of the 231 functional buffers, 116 end at logic
cells, 60 at the ingress registers ``u_ingress.main_data`` and 36 at the
lanes' ``bank_samples``. We did not trace their causes further, since the
total is below release 1.1's.

Power by part
-------------

``make power-parts POWER_PARTS_RUNS="... build/signoff/grade_signoff"
POWER_PARTS_LIMITS="signoff/siamang_rbf.limits.toml
signoff/siamang_rbf_1100mhz.limits.toml"``, typical corner, the bench's
workload on the final netlist:

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.1
     - Grade
   * - Internal (cells and SRAM Liberty)
     - 35.65
     - 39.38
   * - Switching
     - 5.38
     - 5.83
   * - Leakage
     - 1.19
     - 1.21
   * - SRAM stated power (limits)
     - 12.30
     - 13.53
   * - Total
     - 54.52
     - 59.96
   * - Clock network
     - 5.27
     - 5.83
   * - Sequential
     - 9.34
     - 10.37
   * - Combinational
     - 2.20
     - 2.41
   * - Macro (SRAM), stated and modelled
     - 37.72
     - 41.34

Power rises by 10%, as the clock does, since the workload is the same in
cycles. 41.34 mW of the 59.96 are the SRAMs: 13.53 mW of stated power from
the grade's limits and 27.81 mW from the SRAM Liberty views. Both parts, and
the static IR drop of 2.03% (14.2 mV) that rests on them, are estimates.

Own checks on the grade's layout
--------------------------------

Each ran by hand on this layout with the grade's variables of ``make
signoff`` (``GRADE_CHECK_VARS``), at the grade's period and constraints:

.. code-block:: text

   Fanout: worst 24 sinks, limit 24, 0 registers over it
   VT share: SLVT 5.4 % of instances, limit 35.0 %
   Utilization: the L core starts at 51.9 %, within 48 to 56 %
   Utilization: every quarter within 60.0 %
   Balance: spread 129.9 ps, limit 227.2 ps (a quarter of the 909 ps period)
   Clock tree: latency min 223.1 ps, max 261.8 ps, mean 238.0 ps, skew 38.7 ps
   Latency: at most 12 cycles from a first read, limit 13   (12 asked, as release 1.1)
   scan shift: 32 chains of 523 to 524 flops, 0 faults
   four-state: s_axis_tready 1, psum_out_valid 0, apb_pready 0, apb_pslverr 0, none unknown  (each release order)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs
   Hand-off read-back: PASS

The abstract LEF of the grade is byte for byte release 1.1's, and the
floorplan check passed the pins of the final DEF against release 1.0's list.

Estimates and what was not run
------------------------------

- Every path through an SRAM, the SRAM power and the IR drop rest on the
  typical-only SRAM views and the stated power, so they are estimates.
- The sign-off's RTL comparison left 153 of 52,392 points on random cycles;
  the own register-by-register proof closes them.
- The DRC deck ran on 84 of the die's 416 windows.
- The window access that takes 8 ``apb_clk`` cycles was not seen at the
  grade (7 at most), since the bench's 40 random back-to-back accesses did
  not land in the narrower set of phases that gives it at 11:1. The
  specification's range of 5 to 8 holds.
