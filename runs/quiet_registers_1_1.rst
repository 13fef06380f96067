Quiet registers of release 1.1
==============================

These are the flops of release 1.1 that are clocked in every cycle and change in under 1% of the cycles, grouped by RTL register.
The first two tables were written by scripts/quiet_registers.py from the release 1.1 sign-off power run.

The run is the power check alone of configuration ``siamang_rbf_handshake``
(``build/signoff_hs_power/``), on the sustained four-beam workload at the
typical corner. The tables come from:

.. code-block:: text

   python3 scripts/quiet_registers.py build/signoff_hs_power/activity/activity.tcl \
       build/signoff_hs_power/power/instances.tsv build/pnr_handshake/final.v

A flop is counted as quiet when its ``QN`` pin toggles less than 1e7 times a
second, which is 1% of the 1.0 GHz clock. It is listed when its ``CLK`` net is
traced through clock buffers to the ``clk`` port without meeting a clock gate.
The enable column counts flops whose synthesis suffix in the netlist
(``$_DFFE_PP_``, ``$_SDFFE_PP0P_`` and similar) shows a load enable kept by
synthesis. Power is the flops' own total power from the power check.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Enable kept by synthesis
     - Power (mW)
   * - ``g_lane[*].u_lane.u_focus.error_state[*]``
     - 606
     - 606
     - 0.721
   * - ``g_lane[*].u_lane.written[*]``
     - 416
     - 416
     - 0.487
   * - ``u_ingress.beat_count[*]``
     - 384
     - 384
     - 0.449
   * - ``g_lane[*].u_lane.u_focus.focus_state[*]``
     - 352
     - 352
     - 0.409
   * - ``u_regs.steer_select[*]``
     - 128
     - 0
     - 0.155
   * - ``g_lane[*].u_lane.state_load[*]``
     - 128
     - 0
     - 0.155
   * - ``u_aperture.inside_aperture``
     - 128
     - 0
     - 0.141
   * - ``g_lane[*].u_lane.u_focus.depth``
     - 104
     - 104
     - 0.124
   * - ``g_lane[*].u_lane.sample_base``
     - 104
     - 0
     - 0.120
   * - ``u_regs.steer_read_data[*]``
     - 96
     - 0
     - 0.116
   * - ``u_regs.steer_data[*]``
     - 96
     - 96
     - 0.110
   * - ``g_lane[*].u_lane.u_focus.work_error``
     - 73
     - 73
     - 0.089
   * - ``u_aperture.partial[*]``
     - 68
     - 0
     - 0.082
   * - ``u_regs.address_copy[*]``
     - 48
     - 48
     - 0.056
   * - ``u_aperture.offset_reciprocal[*]``
     - 34
     - 0
     - 0.041
   * - ``u_regs.focus_select[*]``
     - 32
     - 0
     - 0.039
   * - ``u_regs.response_data``
     - 32
     - 32
     - 0.039
   * - ``g_lane[*].u_lane.focus_steer_delay``
     - 32
     - 0
     - 0.038
   * - ``u_ingress.marked_seen``
     - 32
     - 32
     - 0.035
   * - ``u_aperture.merged_word``
     - 28
     - 28
     - 0.033
   * - ``g_lane[*].u_lane.decide_beat``
     - 28
     - 0
     - 0.032
   * - ``g_lane[*].u_lane.index_offset``
     - 28
     - 0
     - 0.031
   * - ``g_lane[*].u_lane.u_focus.work_focus``
     - 26
     - 26
     - 0.031
   * - ``u_sequencer.commit_line``
     - 25
     - 0
     - 0.030
   * - ``u_sequencer.start_line``
     - 25
     - 0
     - 0.030
   * - Others (79 registers)
     - 478
     - 190
     - 0.569

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Power (mW)
   * - All flops (sequential power)
     - 16745
     - 9.34
   * - Clock pin at the full rate
     - 6187
     - 8.38
   * - Quiet, of those at the full rate
     - 3531
     - 4.16
   * - Fed from the clock tree without a gate
     - 5988
     - 7.99
   * - Quiet, of those without a gate
     - 3531
     - 4.16
   * - Behind a clock gate
     - 10687
     - 1.34
   * - On another clock or driver
     - 70
     - 0.01

The plan figures are matched exactly when "clocked in every cycle" is taken
from the activity, as a clock pin at 99.9% of the rate of ``clk`` or more. That
set has 6,187 flops, which is 199 more than the 5,988 flops without a gate. The
extra flops sit behind ``u_ingress.u_main_gate`` (101) and
``u_ingress.u_spare_gate`` (98), whose enables are high in nearly every cycle
of the workload. None of them is quiet, so both definitions give the same
3,531 quiet flops and 4.16 mW. The plan counts 16,746 sequential cells because
the power check also puts the scan lock-up latch (``scan_lockup_0``, on
``apb_clk``) in its sequential group. That latch takes 0.1 uW.

Of the 3,531 quiet flops, 2,387 (2.80 mW) already have a load enable in the
netlist. The other 1,144 (1.36 mW) are loaded in every cycle.

Load conditions
---------------

The ten largest groups were read in the release 1.1 RTL. This table is
written by hand.

.. list-table::
   :header-rows: 1

   * - Register
     - Always block
     - When it loads
   * - ``u_focus.error_state``
     - ``rbf_focus``, CHANNEL STATE
     - ``load_state[2]`` or ``load_state[3]`` (line start) or ``update[c]``, per channel and half (10 and 9 bits), kept as an enable
   * - ``u_lane.written``
     - ``rbf_lane``, WRITTEN COUNTS
     - ``rst``, ``index_first_line``, or ``write_now`` with ``queue_channel`` equal to the channel, kept as an enable
   * - ``u_ingress.beat_count``
     - ``rbf_ingress``, CHANNEL STATE
     - ``main_take && main_hot[c] && !main_drop``, 12 bits per channel, kept as an enable
   * - ``u_focus.focus_state``
     - ``rbf_focus``, CHANNEL STATE
     - ``load_state[0]`` or ``load_state[1]`` or ``update[c]``, kept as an enable, but each half (6 and 5 bits) has its own copy of the load, so every enable holds fewer than 8 flops
   * - ``u_regs.steer_select``
     - ``rbf_regs``, DECODE
     - No enable. It decodes ``address_copy`` in every cycle, which changes only on ``start``, so ``decode_step`` marks the one cycle in which it can change
   * - ``u_lane.state_load``
     - ``rbf_lane``, SLOT COUNTER
     - No enable. It copies ``restart`` in every cycle, so it changes only when ``restart`` or ``focus_load`` is high (or in reset)
   * - ``u_aperture.inside_aperture``
     - ``rbf_aperture``, LOAD AND INSIDE BITS
     - ``rst``, ``engine_restart[0]``, or ``weight_load`` with ``weight_bank`` equal to the bank (16 bits a bank). The RTL has the enable, but synthesis folded it into the data path
   * - ``u_focus.depth``
     - ``rbf_focus``, DEPTH
     - ``load`` or ``pass_start && grow``, 14 bits per lane, kept as an enable
   * - ``u_lane.sample_base``
     - ``rbf_lane``, FRAME COUNTER
     - ``rst``, ``focus_first_line``, or ``focus_slot == 0`` with ``frame_last`` low. The RTL has the enable, but synthesis folded it into the data path
   * - ``u_regs.steer_read_data``
     - ``rbf_regs``, READ GROUPS
     - No enable. It loads ``steer_any`` in every cycle and is read only in ``collect_step``. ``execute_step`` would be enough for the read, but the register would then hold other values between accesses than release 1.1

Note that the ``steer_select`` and ``state_load`` enables are exact only in
reachable states (``address_copy`` steady outside ``start``, and
``focus_load`` equal to the last ``restart``), so a register-by-register
proof needs those facts as constraints or a sequential check.
