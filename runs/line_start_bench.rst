Testbench of the line-start change
==================================

Release 1.3 takes every high cycle of ``line_start`` as a strobe of its own.
After the change a pulse of any length is one strobe, taken in its first
cycle. ``rbf_sequencer`` gains one register, ``line_start_previous``, loaded
from the pin in every cycle with no reset, and the five ``start_seen`` copies
load ``line_start_pin && !line_start_previous``. Every other register keeps
its name. The RTL change is ``eco/line_start/rtl.patch`` and the testbench
change ``eco/line_start/bench.patch``. ``make line-start-source`` applies both
after the derivative's four patches to a copy in ``build/line_start/src``,
which ``signoff/siamang_rbf_line_start.toml`` reads. We made every run below
on 2026-12-23 with ``-j 4``.

Model and stimulus
------------------

The model is now called in every cycle in which ``line_start`` is high, and
keeps the last such cycle through core resets, as the register does. A high
cycle right after another belongs to the same pulse and is ignored, so a
pulse whose first cycle falls in a core reset stays ignored after the reset
ends. A pulse that begins in the first cycle after a reset is taken. The
testbench plans a line start as a pulse of a given width
(``plan_line(start, width)``, one cycle unless given), starts the new line's
stream in the pulse's first cycle and holds the pin for the width.

Runs
----

The sign-off accepts at most twelve runs, and the testbench already has
twelve. The copy's ``design.json`` is written from the release's, so its run
list cannot grow either. The new cases are therefore parts of ``multiline``,
the run that the change alters anyway (design review, S1), as the handshake's
cases were added to existing runs. The eleven other runs are unchanged.

In ``multiline`` the second of the two strobes that release 1.3 took one
cycle apart moves from ``s + 1`` to ``s + 2``, and every later line start
moves with it. Thirteen parts then follow, with the run's profile (base 32,
offset 7, upstream sums added). Each line runs 100 frames and is checked at
frame 76. Ahead of each pulse, except the one in the first cycle after a
reset, a new common delay (26 and 30 in turn) is written and committed, so a
line that missed the commit would sum with the old delay. The model checks
every ``psum_out`` beat of every part for its cycle, beam tag and data with
the upstream partial sum, which covers the schedule and the cascade sums.

.. list-table::
   :header-rows: 1

   * - Part
     - Pulse
     - Checks besides the beats
   * - Held pulse while a line runs (2, 3, 6 and 30 cycles)
     - on the frame grid of the running line
     - COMMIT read against the model, ``OFF_GRID`` 0, at least 150 sums with
       signal
   * - Held pulse from idle (2, 3, 6 and 30 cycles, offsets 0, 9, 18 and 24)
     - after a core reset, one offset on each copy of the pin register
     - as above, and the first sum in cycle ``t + O + 22``
   * - Two one-cycle pulses one low cycle apart
     - from idle, at ``t`` and ``t + 2``
     - first sum in cycle ``t + 2 + O + 22``
   * - Pulse from the last cycle of a core reset
     - 6 cycles, the first being the last cycle in reset
     - no sum for 40 frames, ``OFF_GRID`` 0
   * - Held pulse in the first cycle after a core reset
     - 6 cycles, at the reset value of OFFSET (0), no commit
     - first sum in cycle ``t + 22``, sums with signal
   * - Held pulse one cycle off the frame grid
     - 6 cycles at ``t + 25 n + 1`` while a line runs
     - ``OFF_GRID`` 1
   * - One-cycle pulse on the grid of that pulse's first cycle
     - 1 cycle, after ``OFF_GRID`` is cleared
     - ``OFF_GRID`` 0

Each part prints a ``NOTE`` line with its own mismatch count and first
mismatch. A held-pulse part counts from just before its line's first sum,
after the last beats of the line that it cuts, so a fault in one part is not
charged to the next. The new figure ``held_start_to_sum_cycles`` is the largest delay from a
pulse's first cycle to its line's first sum, less the offset, over the five
parts that start from idle with one pulse.

Figures on the patched RTL
--------------------------

``signoff_ls_bench`` passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  bench        16 of 16 items passed, 176 s
   figures: bench_beam_sums_per_sample=4 bench_psum_latency_cycles=2 bench_held_start_to_sum_cycles=22 bench_register_access_cycles=6 bench_register_first_access_cycles=5 bench_window_access_min_cycles=5 bench_window_access_max_cycles=8

For comparison we ran the bench on release 1.3's source
(``signoff_lp_bench_ref``, on ``build/lowpower/src``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 173 s
   figures: bench_beam_sums_per_sample=4 bench_psum_latency_cycles=2 bench_register_access_cycles=6 bench_register_first_access_cycles=5 bench_window_access_min_cycles=5 bench_window_access_max_cycles=8

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Patched
   * - ``bench_beam_sums_per_sample``
     - 4
     - 4
   * - ``bench_psum_latency_cycles``
     - 2
     - 2
   * - ``bench_register_access_cycles``
     - 6
     - 6
   * - ``bench_register_first_access_cycles``
     - 5
     - 5
   * - ``bench_window_access_min_cycles``
     - 5
     - 5
   * - ``bench_window_access_max_cycles``
     - 8
     - 8
   * - ``bench_held_start_to_sum_cycles``
     - (not printed)
     - 22
   * - ``multiline`` cycles, beam sums
     - 40,652, 3,597
     - 70,452, 7,897
   * - Simulation time of all runs
     - 26.7 s
     - 24.4 s

Every figure of release 1.3 is unchanged. The eleven unchanged runs print the
same ``NOTE``, ``FIGURE`` and ``SUMMARY`` lines in both runs, line for line
once the source folder is taken out of the paths. The simulation times are
the sign-off's ``rtl_simulation_s`` on a shared machine, so the lower figure
is load and not a gain. Both are under the 40 s that the runs may take
together. The patched ``multiline`` run prints:

.. code-block:: text

   NOTE held pulse of 2 cycles while a line runs: 275 beam sums with signal: no mismatch
   NOTE held pulse of 3 cycles while a line runs: 286 beam sums with signal: no mismatch
   NOTE held pulse of 6 cycles while a line runs: 300 beam sums with signal: no mismatch
   NOTE held pulse of 30 cycles while a line runs: 286 beam sums with signal: no mismatch
   NOTE held pulse of 2 cycles from idle at offset 0: 242 beam sums with signal: no mismatch
   NOTE held pulse of 3 cycles from idle at offset 9: 226 beam sums with signal: no mismatch
   NOTE held pulse of 6 cycles from idle at offset 18: 240 beam sums with signal: no mismatch
   NOTE held pulse of 30 cycles from idle at offset 24: 225 beam sums with signal: no mismatch
   NOTE two one-cycle pulses one low cycle apart: no mismatch
   NOTE pulse from the last cycle of a core reset: no mismatch
   NOTE held pulse in the first cycle after a core reset: 225 beam sums with signal: no mismatch
   NOTE held pulse one cycle off the frame grid: 276 beam sums with signal: no mismatch
   NOTE one-cycle pulse on the grid of the held pulse's first cycle: 277 beam sums with signal: no mismatch
   FIGURE held_start_to_sum_cycles 22
   SUMMARY test multiline seed 1 cycles 70452 beams 7897 unknown 43 free 0 underrun_pairs 0 errors 0

On the release 1.3 RTL
----------------------

The new parts must fail on the sequencer of release 1.3. We built a copy with
the derivative's four patches and ``bench.patch`` but without ``rtl.patch``
in ``build/line_start_old/src`` (its ``rbf_sequencer.sv`` is that of
``build/lowpower/src``), and a copy of the sign-off configuration that reads
it, ``build/line_start_old/siamang_rbf_line_start_old.toml``. The run
``signoff_ls_old_bench`` failed in ``multiline`` alone:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 186 s
           fail run/test=multiline: BENCH FAIL, after: MISMATCH cycle 41025: missing beat: line 9 frame 0 beam 0 data 907d29b8

.. list-table::
   :header-rows: 1

   * - Part
     - Mismatches
     - First mismatch of the part
   * - Held pulse of 2 cycles while a line runs
     - 640
     - cycle 41025: missing beat: line 9 frame 0 beam 0
   * - Held pulse of 3 cycles while a line runs
     - 640
     - cycle 43525: missing beat: line 10 frame 0 beam 0
   * - Held pulse of 6 cycles while a line runs
     - 639
     - cycle 46025: missing beat: line 11 frame 0 beam 0
   * - Held pulse of 30 cycles while a line runs
     - 399
     - cycle 48525: missing beat: line 12 frame 0 beam 0
   * - Held pulse of 2 cycles from idle at offset 0
     - 642
     - cycle 50914: missing beat: line 13 frame 0 beam 0
   * - Held pulse of 3 cycles from idle at offset 9
     - 642
     - cycle 53323: missing beat: line 14 frame 0 beam 0
   * - Held pulse of 6 cycles from idle at offset 18
     - 637
     - cycle 55732: missing beat: line 15 frame 0 beam 0
   * - Held pulse of 30 cycles from idle at offset 24
     - 396
     - cycle 58138: missing beat: line 16 frame 0 beam 0
   * - Two one-cycle pulses one low cycle apart
     - 0
     -
   * - Pulse from the last cycle of a core reset
     - 168
     - cycle 62311: unexpected beat: beam 0 data 00000000
   * - Held pulse in the first cycle after a core reset
     - 642
     - cycle 63417: missing beat: line 19 frame 0 beam 0
   * - Held pulse one cycle off the frame grid
     - 638
     - cycle 65925: missing beat: line 20 frame 0 beam 0
   * - One-cycle pulse on the grid of the held pulse's first cycle
     - 1
     - cycle 70402: read 004 gave 00000005, expected 00000000 under mask fffffffb

The run ended with ``FIGURE held_start_to_sum_cycles 51`` and 6,910
mismatches. A held pulse of ``k`` cycles restarts release 1.3's schedule in
each cycle, so its line's sums leave ``k - 1`` cycles late and the model
finds the first beat of the line missing (51 is 22 + 29, from the 30-cycle
pulse). The pulse from the last reset cycle is taken in the first cycle after
the reset, so sums appear where none are due. After the off-grid held pulse
release 1.3's grid follows the pulse's last cycle, so the one-cycle pulse on
the first cycle's grid sets ``OFF_GRID`` (the STATUS read shows it, with the
cascade bit, which the model leaves open). Two one-cycle pulses one low cycle
apart are two strobes in both releases, as they must be, and so is the moved
strobe of ``multiline``.

Mutants and coverage
--------------------

``signoff_ls_mutants`` (the default draw) passed with 29 of 30 over all
modules and 20 of 20 in control logic:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 472 s
           note: survivor 4 (all): ../../var/cache/siamang_rbf/build/line_start/src/rtl/rbf_clock_gate.sv:9: g_lane[0].u_lane.u_bank.u_clock_gate.clk inverted at pin CLK of u_regs.g_steer[53].u_gate.u_icg
           note: control: set aside by rule, without proof, and redrawn: 99. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The draw took ``u_sequencer.line_start_previous`` stuck at 1 (number 104,
control), which stops every strobe and was caught. Stuck at 0 it gives
release 1.3's sequencer, which fails as shown above. The one survivor is the
one of releases 1.0 and 1.1 and of the derivative's own draw: the clock of the
gate of the steering word of pair 53 inverted, so that the word loads half a
cycle early, which no port shows (design review, P4). It lies outside the
change, and we added no test for it.

``signoff_ls_coverage`` passed with 893 of 893 lines and 303 of 303 branches.

Commands
--------

.. code-block:: text

   make line-start-source
   signoff run -j 4 signoff/siamang_rbf_line_start.toml --only lock,design,bench --out build/signoff_ls_bench
   make lowpower-source
   signoff run -j 4 signoff/siamang_rbf_lowpower.toml --only bench --out build/signoff_lp_bench_ref
   python3 scripts/handshake_source.py build/line_start_old/src eco/handshake/rtl.patch \
       eco/handshake/bench.patch eco/handshake/four_state.patch eco/lowpower/rtl.patch eco/line_start/bench.patch
   sed 's|build/line_start/src/design.json|build/line_start_old/src/design.json|' \
       signoff/siamang_rbf_line_start.toml > build/line_start_old/siamang_rbf_line_start_old.toml
   signoff run -j 4 build/line_start_old/siamang_rbf_line_start_old.toml --only bench --out build/signoff_ls_old_bench
   signoff run -j 4 signoff/siamang_rbf_line_start.toml --only mutants --out build/signoff_ls_mutants
   signoff run -j 4 signoff/siamang_rbf_line_start.toml --only coverage --out build/signoff_ls_coverage

Not run
-------

- The gate-level runs (``gatesim``), the four-state check and a second
  mutant draw were not run on the patched source. ``multiline`` now takes
  about 70,000 cycles against 41,000, which lengthens every check that repeats
  the runs.
- The new cases share one run, so a fault in any of them fails ``multiline``,
  and only the part lines tell which case it was.
