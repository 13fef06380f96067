1.1 GHz grade: first implementation
====================================

The grade is the release 1.1 source (the frozen RTL with
``eco/handshake/rtl.patch``) implemented in full at 0.909 ns, with the stage
scripts of release 1.0. ``make grade-finish`` synthesizes it under
``constraints/func_1100mhz.sdc``, which sets ``clk_period`` to 909 ps and
reads ``constraints/func.sdc``, and runs every stage in
``build/pnr_1100mhz/``. Release 1.0 and 1.1 rebuilt to their released final
DEFs with the new constraints file (sha256 ``b9e6a481...`` and
``08ef4167...``), since the period of 1,000 ps is now a variable with that
default. Both runs below are on commit 06daac2, the second with the pin list
of bffbb77.

Synthesis
---------

Synthesis at 909 ps with every threshold flavour reported the clock met by
its layout estimate, for 0.2% more area than at 1,000 ps:

.. code-block:: text

   Note: [FLOW-040] 50569 cells, 16745 of them registers, area 13784.0; the clock of 909 ps is met with
         3 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   LVT              6008   11.9%
   RVT             43585   86.2%
   SLVT              967    1.9%

Release 1.1's synthesis at 1,000 ps had 50,389 cells, area 13,750.4 um2,
9.7% LVT and 1.3% SLVT. The latest path by the estimate runs from the
apodization weights into the products (``u_apodize.sample_weight`` to
``u_apodize.product_data``), the path that the architecture expected.

Trial placement (grade_try1)
----------------------------

With scan flops, clock gates, the 5% derates and the 30 ps uncertainty in,
and ideal clocks:

.. code-block:: text

   worst slack max -29.57
   worst slack min -8.52
   tns max -83.41

That is 3.3% of the period, inside the 5% at which the grade may go on to
routing, so the run went through the clock tree, routing, the ECO stage and
finishing without a change:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
   * - clock tree built
     - -128.4
     - -21.4
   * - clock tree repaired
     - +2.4
     - +8.0
   * - global route, repaired
     - +22.3
     - +2.2
   * - routed, extracted
     - +54.5
     - -0.6
   * - after the ECO stage
     - +54.5
     - +7.7

Sign-off of that layout (``build/signoff/grade_try1``, stopped after 26
minutes once the two faults below were read) passed ``slack`` with +52.5 ps
at SS, but failed two checks:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 342 s
           fail pins: 178 changes: apb_clk (was M5 67.104 0.0 67.128 0.084, is M5 64.896 0.0 64.92 0.084), ...
           fail pin_order: 138 changes: ...
   ERROR coverage     1 of 2 items passed, 670 s
           error run: run test=workload of siamang_rbf_tb does not pass: BENCH FAIL, after: MISMATCH cycle 60:
           rst_n rose 55.5 ns after apb_rst_n fell, 6 apb_clk cycles needed

The pin placer of the floorplan stage places the die-edge pins by the
netlist's connectivity, so a new synthesis moved 178 of them. The grade must
keep the pins of release 1.0, so the floorplan stage now takes a pin list
(``FLOORPLAN_PINS``) and moves every pin to the place that it gives. The list
is release 1.0's, committed as ``flow/release_pins.txt``, and ``make
check-release-pins`` holds a new release 1.0 floorplan to it.

The testbench releases ``rst_n`` at ``clk`` cycle 60, which is 60 ns at
1.0 GHz and 54.5 ns at 0.909 ns, so its own power-up assertion (6
``apb_clk`` cycles) failed at the grade's period. The testbench patch of
release 1.1 now derives the release from the period (60 cycles at 1.0 GHz,
67 at 1.1 GHz). Two more runs of the bench assumed 10 ``clk`` cycles per
``apb_clk`` cycle, see ``grade_signoff.rst``.

Hold buffers of the first layout
--------------------------------

The first layout needed 1,264 hold buffers against 714 in release 1.1.
``make hold-report`` and a trace of each functional buffer to its end gave
the cause: 421 of the 740 functional buffers sat on the copy of the steering
words from ``u_regs.g_steer[*].word`` into ``g_lane[*].u_lane.steer`` of
lanes 0, 2, 3 and 7. Those lane registers hang below the lane's clock gate
and one more leaf buffer, and in that tree they were clocked about 29 ps
after the steering words, which is the tree's skew bound of 30 ps:

.. code-block:: text

   u_regs.g_steer[119].word[3]/CLK        120.1   (gate after five buffers)
   g_lane[7].u_lane.steer[7][3]/CLK       148.0   (gate after four buffers, then a leaf buffer)
   QN, inverter, hold buffer, D           183.7   slack +24.1 ps with the 13.3 ps buffer

We tried a tighter bound on the tree (``-max_skew`` 20 and 15 ps, on a
scratch copy of the stage on the same placement). Both built the same tree,
75 ps deeper (insertion 302.6 to 315.3 ps against 226.3 to 249.6 ps), which
left setup at -74.9 ps after the tree stage and +3.8 ps after routing, and
still needed 1,114 hold buffers, because the shallow ``apb_clk`` tree then
lay further from the deep ``clk`` tree in shift mode. That was not kept. The
layout with the release's pins put the lane branches elsewhere in the tree
and needed 694 hold buffers (231 functional), fewer than release 1.1, so
the steering copy needed no fix of its own.

Second layout (grade_try2)
--------------------------

With the release's pins, placement met the period with ideal clocks, and
the tree stage left one path 4.8 ps short, which routing recovered:

.. code-block:: text

   Floorplan: 294 pins placed from flow/release_pins.txt
   worst slack max 10.40
   worst slack min -8.51
   tns max 0.00
   Clock tree: repaired: slow  setup WNS     -4.8 ps, TNS       -4.8 ps, hold WNS     19.3 ps
   Route: repaired: slow  setup WNS     14.3 ps, TNS        0.0 ps, hold WNS     16.7 ps
   ECO: routed: slow  setup WNS     20.7 ps, TNS        0.0 ps, hold WNS     14.7 ps
   ECO: routed: fast  setup WNS    191.1 ps, TNS        0.0 ps, hold WNS      4.4 ps
   ECO: no change: no list of changes, and setup, hold, slew and capacitance are met on extracted wires

The utilization by quarter at placement was 54.8%, 45.6% and 55.1%, 51.9%
of the L-shaped core, and SLVT came to 5.4% of the instances at the end.
