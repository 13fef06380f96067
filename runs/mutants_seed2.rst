Second mutant draw on release 1.1
=================================

Release 1.1 is the frozen RTL with the patches of ``eco/handshake``, which
``make handshake-source`` applies to a copy under ``build/handshake/src``.
The sign-off configuration ``signoff/siamang_rbf_handshake.toml`` reads that
copy, so its mutants are drawn from the patched RTL and caught by the patched
testbench. The default draw is the one that the sign-off judges. We ran a
second draw (``--seed 2``) on commit 0ff9826 to find the holes of the
testbench that the default draw does not show, and answered its survivors.
Every run was ``signoff run signoff/siamang_rbf_handshake.toml`` with
``-j 4``, on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - Run (``--out``)
     - Checks
     - Testbench
     - Result
   * - ``mut_seed2_before``
     - ``mutants --seed 2``
     - ``bench.patch`` of 0ff9826
     - FAIL, 25 of 30 (83.3%), control 20 of 20
   * - ``mut_seed2_after``
     - ``mutants --seed 2``
     - new ``bench.patch``
     - PASS, 27 of 30 (90.0%), control 20 of 20
   * - ``mut_default_before``
     - ``bench,mutants``
     - ``bench.patch`` of 0ff9826
     - PASS, 29 of 30 (96.7%), control 20 of 20, bench 16 of 16
   * - ``mut_default_after``
     - ``bench,mutants``
     - new ``bench.patch``
     - PASS, 29 of 30 (96.7%), control 20 of 20, bench 16 of 16
   * - ``mut_design_coverage_after``
     - ``design,coverage``
     - new ``bench.patch``
     - PASS, lines and branches 100%

The bars are 85% of 30 mutants and 70% of 20 in control logic. The second
draw left five survivors, all in the draw over every module. One is the
``!collect_step`` mutant of the handshake that an earlier draw with the same
seed had shown. The other four lie outside the handshake, where the README
counts three for that earlier draw.

Survivors of the second draw
----------------------------

The lines are those of the patched copy.

.. list-table::
   :header-rows: 1

   * - Number
     - Module, line
     - Mutation
     - Why the testbench missed it
     - What was done
   * - 2
     - ``rbf_focus.sv:55`` (lane 5)
     - ``!channel[BANK_CHANNELS-1]`` stuck at 1, so ``busy`` stays high
       after the pass of the fourth channel
     - no input can show it (below)
     - argument
   * - 4
     - ``rbf_regs.sv:90``
     - ``!collect_step`` stuck at 1 in ``steps_idle``, so an access could
       start in the collect step of the one before
     - no legal input can show it (below)
     - argument
   * - 6
     - ``rbf_sequencer.sv:49``
     - ``insert_commit[1]`` stuck at 0, so a commit is lost at a line start
       with ``CONTROL.OFFSET`` = 1
     - no line started at offset 1; the runs start lines at offsets 0, 2,
       3, 4, 5, 7, 12 and 24
     - commit at every offset in the ``commit`` run
   * - 15
     - ``rbf_aperture.sv:369``
     - ``select_high`` bit 7 stuck at 1, half an element added to the
       upper aperture edge in the pair pipeline
     - no input can show it (below)
     - argument
   * - 17
     - ``rbf_lane.sv:134`` (lane 5)
     - bit 8 of the steering word of read slot 8 stuck at 0 in the steering
       select, which is ``STEER[2][20]`` at 0x350
     - every profile gives that pair a steering value from 0 to 200 eighth
       samples, so bit 8 was never 1
     - every steering bit in both states in the ``commit`` run

The new tests
-------------

Both are appended to the ``commit`` run, after its five lines, so the part
that ran before is unchanged. The bench already has twelve runs, the most
that the sign-off allows, so no run was added and ``design.json`` keeps its
list of runs.

- Offset sweep. For each ``CONTROL.OFFSET`` from 0 to 24 we write the
  offset, a common delay of 26 or 30 samples (never that of the line before)
  and ``COMMIT``, then start a line and run it for 48 frames. A commit that
  is lost at one offset leaves the previous delay in the lane and the engine,
  and the model flags the beam sums of that line. Each line must give at least
  24 beam sums with signal, so the sweep cannot pass on empty lines. The
  fewest seen was 47.
- Steering bits. All focus starts are set to 0 and the common delay to 116
  samples. Every ``STEER[b][c]`` gets a random value ``S`` from 0 to 900 on
  one line of 252 frames, and ``-S - 1`` on the next. The two values differ
  in every one of the 12 bits, and with a base delay of 928 eighth samples
  both lie inside the delay window (27 to 1,828 eighth samples). A stuck bit
  of any pair therefore moves that pair's read on one of the two lines, or
  masks it, and the line runs past frame 245, where the longest delay has
  signal. Each line must give at least 400 beam sums with signal. We saw 461
  and 906.

On the bench built from the mutated netlist of ``mut_seed2_before``, mutant 6
fails the ``commit`` run at the line with offset 1 (line 6 of the run, from
frame 29) and mutant 17 fails it at the first steering line (beam 2, from
frame 141). Mutants 2, 4 and 15 pass it, as argued below. The ``commit`` run
grows from 36,962 to 102,602 cycles, under the bench's watchdog of 120,000.
Its CPU time went from 0.8 s to 3.5 s on the RTL (``mut_default_before`` and
``mut_default_after``) and from 1.1 s to 3.2 s on the mutated netlist with no
mutant on (``mut_seed2_before`` and ``mut_seed2_after``), well under the 16 s
that the mutant check gives each run.

Survivors that no input reveals
-------------------------------

**2, focus pass busy.** The pass shifts the one-hot ``channel`` left after
each channel, so after the fourth channel it is all zero. With ``busy``
held high, ``step`` keeps turning, but every ``update[c]`` is
``busy && step[4] && channel[c]``, which is 0, and the read selects give 0.
Only the working values ``work_focus`` and ``work_error`` keep changing, and
they are loaded again in step 0 of the next pass before any use.
``pass_start``, ``load`` and ``rst`` each set ``busy``, ``step`` and
``channel`` in either design. So the focus state and every output are the
same under any input. The sign-off's proof did not settle it in its time.

**4, collect step in the start condition.** The mutant changes the design
only in a cycle with ``collect_step`` high, ``busy`` low, the synchronized
request high and the acknowledge low. Then it starts the next access one
cycle early. During the decode and execute steps ``steps_idle`` is low, so
only a low synchronized request can clear ``busy`` before the collect step,
since a core reset in the execute step keeps ``busy`` and its collect step
answers. The request is low at the core only after the acknowledge has
crossed, which comes after the collect step, or after an APB reset. So the
input would need the request to fall and rise again at the core within the
3 ``clk`` cycles from start to collect. The specification (Length of an APB
reset) holds ``apb_rst_n`` low for at least 5 ``apb_clk`` cycles, so the
slave is in reset at 3 consecutive edges or more. The slave starts no access
in reset and none before the low acknowledge has crossed, so the request
stays low for at least 30 ``clk`` cycles. Where it could happen, the only change would be a start one
``clk`` cycle early, which the access times of the interface notes allow.

**15, upper aperture edge.** ``select_high`` is read only in
``select_position <= select_high``, and ``select_position`` is an element
number times 256, with bits 7:0 zero. Setting bit 7 of the edge cannot carry
into bit 8, so the integer part of the edge, and with it the comparison with
any whole element, stays the same. The pair's offset into the aperture uses
``select_low`` only. No input changes any output. The sign-off's proof did
not settle it in its time.

Sign-off lines
--------------

Paths are shortened to the copy's ``rtl/``. The ``all:`` and ``control:``
lines are the items' text from each run's ``report.json``.

``mut_seed2_before``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 467 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 2 (all): rtl/rbf_focus.sv:55: '!channel[BANK_CHANNELS-1]' stuck at 1 in 'if (step[STEPS-1]) begin', in the logic of g_lane[5].u_lane.u_focus.busy
           note: survivor 4 (all): rtl/rbf_regs.sv:90: '!collect_step' stuck at 1, in the logic of u_regs.steps_idle
           note: survivor 6 (all): rtl/rbf_sequencer.sv:49: u_sequencer.insert_commit[1] stuck at 0
           note: survivor 15 (all): rtl/rbf_aperture.sv:369: u_aperture.select_high[7] stuck at 1 (Yosys's $dff, pin Q, bit 7 of 15)
           note: survivor 17 (all): rtl/rbf_lane.sv:134: g_lane[5].u_lane.steer[92] stuck at 0 in 'steer[j] & {STEER_BITS{steer_onehot[j]}}', in the logic of g_lane[5].u_lane.steer_select (Yosys's $and, pin A, bit 8 of 12)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

``mut_seed2_after``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 513 s
           note: survivor 2 (all): rtl/rbf_focus.sv:55: '!channel[BANK_CHANNELS-1]' stuck at 1 in 'if (step[STEPS-1]) begin', in the logic of g_lane[5].u_lane.u_focus.busy
           note: survivor 4 (all): rtl/rbf_regs.sv:90: '!collect_step' stuck at 1, in the logic of u_regs.steps_idle
           note: survivor 15 (all): rtl/rbf_aperture.sv:369: u_aperture.select_high[7] stuck at 1 (Yosys's $dff, pin Q, bit 7 of 15)
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

``mut_default_after`` (``mut_default_before`` gave the same lines, with the
bench in 153 s and the mutants in 376 s):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 156 s
   PASS  mutants      2 of 2 items passed, 434 s
           note: survivor 4 (all): rtl/rbf_clock_gate.sv:9: u_ingress.g_queue[0].g_entry[0].u_gate.clk inverted at pin CLK of u_regs.g_steer[53].u_gate.u_icg
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   figures: bench_beam_sums_per_sample=4 bench_psum_latency_cycles=2 bench_register_access_cycles=6 bench_register_first_access_cycles=5 bench_window_access_min_cycles=5 bench_window_access_max_cycles=8

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Seed 2, all modules
     - 25 of 30
     - 27 of 30
   * - Seed 2, control logic
     - 20 of 20
     - 20 of 20
   * - Default draw, all modules
     - 29 of 30
     - 29 of 30
   * - Default draw, control logic
     - 20 of 20
     - 20 of 20
   * - RTL simulation of the 12 runs (``rtl_simulation_s``)
     - 20.5 s
     - 26.8 s
   * - Bench figures
     - 4, 2, 6, 5, 5, 8
     - 4, 2, 6, 5, 5, 8

The bench figures are beam sums per sample, partial-sum latency, register
access back-to-back and from idle, and the shortest and longest window
access, in that order.

A last run, ``mut_design_coverage_after`` (``--only design,coverage``),
passed with the new patch: ``design`` 14 of 14 items, and coverage of 891 of
891 lines and 303 of 303 branches.

With the patch as committed
---------------------------

The committed ``bench.patch`` (bfe7a1e) joins these tests with the changes
that let the bench run at the 1.1 GHz grade's period (power-up release,
core-reset steps and window phases counted from the period). On that patch
we ran the seed-2 draw again (``mut_seed2_final``, ``-j 3``) and the bench,
coverage, netlist runs and default draw of release 1.1 (``hs_bench_merge``,
``--only bench,coverage,mutants,gatesim``, ``-j 5``):

.. code-block:: text

   mut_seed2_final
   PASS  mutants      2 of 2 items passed, 537 s
           note: survivor 2 (all): rtl/rbf_focus.sv:55: '!channel[BANK_CHANNELS-1]' stuck at 1 ...
           note: survivor 4 (all): rtl/rbf_regs.sv:90: '!collect_step' stuck at 1, in the logic of u_regs.steps_idle
           note: survivor 15 (all): rtl/rbf_aperture.sv:369: u_aperture.select_high[7] stuck at 1 ...
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

   hs_bench_merge
   PASS  bench        16 of 16 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  mutants      2 of 2 items passed, 1060 s
   figures: bench_beam_sums_per_sample=4 bench_psum_latency_cycles=2 bench_register_access_cycles=6
            bench_register_first_access_cycles=5 bench_window_access_min_cycles=5 bench_window_access_max_cycles=8

The same three survivors remain, each with its argument above.

What was not run
----------------

- The base configuration ``signoff/siamang_rbf.toml``, whose frozen
  testbench the change does not touch.
- Draws other than the default and seed 2. The bench at the 1.1 GHz grade's
  period ran in the grade's sign-off (``grade_signoff.rst``).
- The survivors 2 and 15 rest on the arguments above, not on a proof that the
  sign-off completed.
