Siamang-RBF runs
================

Each row is a run that decided something. Setup and hold are worst slacks at
SS and FF respectively, in ps. Rows before the clock tree use ideal clocks.
The records beside this table give the report lines, the diagnosis and the
fix. ``siamang_rbf_layout.png`` is made from the final picture of the flow by
``make runs/siamang_rbf_layout.png``, since release 1.1 with
``PNR_DIR=build/pnr_handshake`` (the layout of the change), and
``siamang_rbf_1100mhz_layout.png`` by ``make
runs/siamang_rbf_1100mhz_layout.png`` from the grade's. The second mutant
draw, which is not a layout run, is recorded in ``mutants_seed2.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `trial_synthesis <trial_synthesis.rst>`_
     - cb798d9
     - synthesis
     - -63.8 (synthesis estimate)
     - -5,328
     - n/a
     - n/a
     - n/a
     - 13,416 um2, 48,834 cells
   * - `trial_placement <trial_placement.rst>`_
     - cb798d9
     - placement
     - +13.4
     - 0
     - n/a
     - n/a
     - n/a
     - 51,046 placed cells
   * - `first_signoff <first_signoff.rst>`_
     - cb798d9
     - full sign-off
     - +42.3
     - 0
     - +6.4
     - 0
     - 1
     - 59,278 cells
   * - `fanout_copies <fanout_copies.rst>`_
     - 8ed5de8
     - placement
     - +28.5
     - 0
     - n/a
     - n/a
     - n/a
     - 50,283 synthesized cells
   * - `second_signoff <second_signoff.rst>`_
     - 8ed5de8
     - full sign-off
     - +51.1
     - 0
     - +7.4
     - 0
     - 0
     - 10,071 um2 of cells, 60,593 placed cells
   * - `signoff_pass <signoff_pass.rst>`_
     - 8ed5de8
     - full sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +7.4
     - 0
     - 0
     - 10,071 um2 of cells, 60,593 placed cells
   * - `hold_at_cause <hold_at_cause.rst>`_ (trial layouts)
     - 8ed5de8
     - full layout, own extraction
     - +43.0
     - 0
     - +9.9
     - 0
     - n/a
     - 671 hold buffers (6,325 before)
   * - `equivalence_points <equivalence_points.rst>`_
     - 8ed5de8
     - RTL comparison only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 159 of 52,167 points on random cycles (749 before; 160 on the release layout)
   * - `closure_signoff <closure_signoff.rst>`_
     - 8ed5de8
     - full sign-off, SIGNOFF PASS
     - +48.9
     - 0
     - +9.0
     - 0
     - 0
     - 9,731 um2 of cells, 55,055 placed cells
   * - `handoff_readback <handoff_readback.rst>`_
     - 8ed5de8
     - hand-off views read back
     - +43.1
     - 0
     - +9.9
     - n/a
     - n/a
     - every view read
   * - `drc_seeds <drc_seeds.rst>`_
     - 8ed5de8
     - DRC, three further draws
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 197 of 416 windows over four draws
   * - `release_1_0 <release_1_0.rst>`_
     - 8ed5de8
     - clean checkout, full sign-off and release bars, SIGNOFF PASS
     - +48.9
     - 0
     - +9.0
     - 0
     - 0
     - 9,731 um2 of cells, 55,055 placed cells
   * - `hs_try1 <handshake_eco.rst>`_
     - 8ed5de8 and ``eco/handshake`` of 7fb5da4
     - handshake change on the release layout, full sign-off (all but
       ``record`` passed)
     - +48.4
     - 0
     - +9.0
     - 0
     - 0
     - 9,734 um2 of cells, 55,187 placed cells, wire 406,784 um
   * - `handshake_signoff <handshake_eco.rst>`_
     - 8ed5de8 and ``eco/handshake`` of d2b00bf
     - handshake change with start places by net, full sign-off with
       ``--record``, SIGNOFF PASS
     - +49.0
     - 0
     - +9.0
     - 0
     - 0
     - 9,741 um2 of cells, 55,285 placed cells, wire 360,257 um
   * - `release_1_1 <release_1_1.rst>`_
     - 8ed5de8 and ``eco/handshake`` of 4782dd9
     - clean checkout, both configurations signed off, release bars on the
       change, SIGNOFF PASS
     - +49.0
     - 0
     - +9.0
     - 0
     - 0
     - 9,741 um2 of cells, 55,285 placed cells
   * - `grade_try1 <grade_trial.rst>`_
     - release 1.1 source, flow of 06daac2
     - 1.1 GHz grade, full flow; sign-off stopped after the pins (frozen)
       and the bench at the grade's period failed
     - +52.5
     - 0
     - +7.6
     - 0
     - not run
     - 55,628 placed cells, 1,264 hold buffers
   * - `grade_try2 <grade_trial.rst>`_
     - release 1.1 source, flow of bffbb77
     - grade with release 1.0's pins, full sign-off; all passed but the
       checks that run the bench (failed at the grade's period)
     - +26.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,765.6 um2 of cells, 54,942 placed cells
   * - `grade_signoff <grade_signoff.rst>`_
     - layout of bffbb77, testbench patch of bfe7a1e
     - grade, full sign-off with ``--record``, SIGNOFF PASS
     - +26.6
     - 0
     - +5.6
     - 0
     - 0
     - 9,765.6 um2 of cells, 54,942 placed cells, wire 353,057 um
   * - `release_1_2 <release_1_2.rst>`_
     - d24e1e9
     - clean checkout, three configurations (release 1.0 signed off again
       alone after a memory stop), release bars on the grade, SIGNOFF PASS
     - +26.6 (grade)
     - 0
     - +5.6 (grade)
     - 0
     - 0
     - 9,765.6 um2 of cells, 54,942 placed cells (grade)
   * - `spares_signoff <spares_base.rst>`_
     - release 1.3 source, flow of ecfbda8
     - spare-cell base, full sign-off with ``--record``, SIGNOFF PASS
     - +62.0
     - 0
     - +6.9
     - 0
     - 0
     - 9,726.0 um2 of cells, 54,091 placed cells, 560 spare cells, 916 hold
       buffers
   * - `line_start_signoff <line_start_eco.rst>`_
     - patched source, stage of ecfbda8 on the base above
     - line-start change, full sign-off with ``--record``, SIGNOFF PASS
     - +62.0
     - 0
     - +6.9
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 6 nets rerouted
   * - `compact_floorplan <compact_floorplan.rst>`_
     - patched source, flow of 811c35c
     - compact, through global route: outline from 65% start, 0 overflow
     - +41.3 (global route)
     - 0
     - +1.4
     - 0
     - n/a
     - core 23,097.5 um2, die 24,040.9 um2
   * - `compact_signoff <compact_closure.rst>`_
     - patched source, flow of 811c35c
     - compact, full sign-off with ``--record``, SIGNOFF PASS
     - +48.6
     - 0
     - +5.0
     - 0
     - 0
     - 9,696.2 um2 of cells, 54,022 placed cells, 464 spare cells, 1,062 hold
       buffers
   * - `release_1_5 <release_1_5.rst>`_
     - 9d54eea
     - clean checkout, seven configurations, release bars on the line-start
       change and the compact, SIGNOFF PASS on all seven
     - +48.6 (compact)
     - 0
     - +5.0 (compact)
     - 0
     - 0
     - 9,696.2 um2 of cells, 54,022 placed cells (compact)
   * - `reset_mend <reset_mend.rst>`_
     - 27bcb4f (reset mend patches)
     - six layouts laid out again in the work tree with the mend, through
       hand-off views; bench before and after the mend
     - +19.1 (release 1.1, the flow's own timer)
     - 0
     - +5.6 (compact, FF)
     - 0
     - n/a
     - release 1.1's change: 902 cone cells added, 835 removed
   * - `release_1_6 <release_1_6.rst>`_
     - ce85e38
     - clean checkout, seven configurations with ``--record``, release bars
       on the line-start change and the compact in runs of their own, SIGNOFF
       PASS on all seven
     - +29.1 (grade)
     - 0
     - +5.4 (compact)
     - 0
     - 0
     - 9,802.1 um2 of cells, 54,814 placed cells (compact)
   * - `sram_branch <sram_branch.rst>`_
     - 49abd9d (SRAM branch in the tree stage)
     - derivative, spare-cell base, line-start change and compact laid out
       again in the work tree through hand-off views; trees traced before and
       after
     - +38.3 (derivative, the flow's own timer)
     - 0
     - +7.6 (compact, FF)
     - 0
     - n/a
     - compact skew 23.2 ps at SS against 36.9 ps before
   * - `release_1_7 <release_1_7.rst>`_
     - 870ed49
     - clean checkout, seven configurations with ``--record``, release bars
       on the line-start change and the compact in runs of their own, SIGNOFF
       PASS on all seven
     - +29.1 (grade)
     - 0
     - +6.5 (compact)
     - 0
     - 0
     - 9,743.4 um2 of cells, 54,597 placed cells (compact)
