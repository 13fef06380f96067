Second full sign-off
====================

The frozen RTL (8ed5de8) was built from synthesis to GDS with the layout
scripts of commit 70e4b45 and run through the whole sign-off in both modes at
SS, TT and FF, together with the own checks (``make signoff``).

.. code-block:: text

   SIGNOFF FAIL siamang_rbf (not signed off): 24 passed; failed: equiv, rtl, structure, crossings, record
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_func_SS_ns 0.051093, hold_slack_func_FF_ns 0.007385, ir_drop_pct 1.86,
            clock_skew_ns 0.021875, power_mw 54.88, placed_cells 60593

A build before this one had hung the bank SRAM clocks on a gated branch of
the tree, and the workload failed in the gate-level simulation of the final
netlist. The search for an SRAM's feed net now stops at any clock gate, and
this run's gate-level simulation passed.

The four logic checks failed on the configuration, not on the layout:

.. code-block:: text

   structure fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   structure fail constant_output: psum_out_beam[2]
   structure fail unread_input: 20 unread inputs: apb_penable, apb_pwdata[16], ...
   crossings fail other/rst_n: matches no crossing that an earlier entry has not taken
   equiv     fail registers: 16745 of 16745 registers' next states differ from the synthesised netlist
   note: scan that the synthesised netlist lacks goes in [[inserted]]

We named the scan ports and ``scan_en = 0`` under ``[[inserted]]``, listed the
lockup latch, the constant top bit of the beam tag and the unread inputs
(APB write data above bit 15, ``apb_penable`` and TDATA bits 63:61) with their
reasons, and dropped a crossing entry for shift mode, which the check does not
search. A run of ``structure``, ``crossings``, ``equiv`` and ``rtl`` alone on
the same layout then passed all four:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   note: not a full proof: 749 of 52167 compare points rest on 20000 random cycles

The own checks all passed: fan-out worst 24 of 24, SLVT 2.1%, stage balance
spread 129.3 ps of 250, clock skew 22.0 ps, latency 9 cycles from each beam's
last read and at most 12 from its first, four-state reset with no unknown
control output, and the scan shift through all 32 chains.

``record`` needs ``runs/signoff.csv``, which a full run with ``--record``
writes. The IR drop and power rest on the SRAMs' stated power, so they are
estimates, and the SRAM timing rests on typical-only views derated by 10%.
