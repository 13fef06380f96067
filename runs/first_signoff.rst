First full sign-off
===================

The first routed layout of the trial RTL (cb798d9) went through the whole
sign-off in both modes at every corner. The flow's own extracted timing gave
+42.3 ps of setup at SS and +6.4 ps of hold at FF, with no overflow left at
global routing.

.. code-block:: text

   bench fail       run/test=core_reset: MISMATCH cycle 18152: APB write 000: pslverr for a mapped access outside reset
   gatesim fail     final/build: final.v:200072: Cannot add cell `\clock_g_lane0_u_lane_u_bank_u_ram' because a signal with the same name was already created
   parasitics fail  SS: 709 of 61821 loaded nets have no or partial parasitics: clock_g_lane0_u_lane_u_bank_u_ram, ...
   slack fail       hold/shift/FF: -0.062196 ns, u_apb.request_data[13]$_DFFE_PP_/QN to u_regs.misc_data[13]$_DFFE_PP_/D; 129 of 32482 endpoints miss
   electrical fail  port_buffers: 40 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   drc fail         rule/V0.M1.AUX.3: 1 at (91.24, 102.74)
   record error     runs/signoff.csv has no row for siamang_rbf

Equivalence, structure, crossings, power and IR drop could not run, because
the final netlist did not read (the name clash above). Placement, macros,
grid, routing, LVS, corners, clocks, sdc, constrained and exceptions passed.

Causes and fixes:

- ``core_reset``: a core reset that came after the core had answered an
  access, while the acknowledge was still crossing, set the error bit of that
  answer. The core now answers only new requests during its reset and leaves
  an answer in flight as it was (``rtl/rbf_regs.sv``, in commit 8ed5de8).
- The name clash: the flow hung each SRAM clock pin back on the register tree
  through a buffer whose instance and output net had the same name, which a
  netlist reader refuses and which left those nets without parasitics. The
  ``scan_en`` tree had the same fault. The buffers and nets now have distinct
  names (``clock_buffer_*``, ``scan_enable_*_buffer``).
- Hold in shift mode: the paths between ``apb_clk`` and ``clk`` are timed
  only in shift mode, where both clocks run together, and the flow repaired
  hold in the functional mode alone. From the clock tree on, the shift
  constraints are loaded as a second mode for repair.
- Port buffers: every switching port now gets a ``BUFx4`` of its own
  (``buffer_ports`` in the clock tree stage), the driver that the
  constraints assume outside.
- DRC: router wire on M1 beside a cell's V0 cut broke the V0 to M1 width rule.
  Signals now route from M2 up, and M1 carries only cell pins and rails.
- Fan-out: the own check failed on 133 registers, see ``fanout_copies``.

What was not checked in this run: the full-chip hold with the SRAMs' own
hold figures beyond their typical view, and any ECO.
