Siamang-RBF design review
=========================

The plan was reviewed twice before design work, by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show. The first review gave R1 to R12,
the second S1 to S3. Every fix is folded into the specification. The last
column names the bench run, assertion or flow check that covers the case.
Bench runs are named after their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Beat index restarted at the first beat after ``line_start``, so in
       plain channel order half the channels took the next round as sample
       0 and were 4 samples off for the whole line.
     - high
     - TDATA bit 60 marks each channel's first beat of a line, and the beat
       index restarts only there.
     - ``plain`` (round across ``line_start``, a beat held across it
       by backpressure, coherent point target)
   * - R2
     - One write slot per frame with one beat per frame: a cut frame or a
       burst after reset left a backlog that never drained.
     - high
     - Line starts on the frame grid, writes in slots 16 to 24 up to
       ``17 - reads``, five-beat queues, beats before the marked beat
       dropped.
     - ``multiline`` (off-grid line start), bank-busy and queue assertions
       in every run, ``core_reset``
   * - R3
     - Bank 7's pairs used the previous line's inside bits and weights for
       up to 8 frames.
     - medium
     - ``line_start`` clears every inside bit; a pair is masked until its
       bank's first refresh.
     - ``first_frames`` (previous aperture fully open); since ``L`` is 16,
       no pair can be read before frame 16, after every bank's first
       refresh
   * - R4
     - Two optional stages on the bank path gave 14 cycles against 13.
     - high
     - One spare stage in total; none used. Read to output is 9 cycles
       from the last read, 12 from the first.
     - latency assertion in the RTL, ``FIGURE psum_latency_cycles`` in
       ``workload``
   * - R5
     - The history mask followed the write cadence and toggled pairs at
       delay 251 on and off at 10 MHz.
     - medium
     - Read index ``n - L - delay`` with fixed ``L`` and a fixed delay
       window; a missing sample is masked and sets ``UNDERRUN``.
     - ``steer_window`` (window ends, stream delayed past ``L``)
   * - R6
     - Next-line parameters landed mid-line at frames set by the
       ``apb_clk`` phase.
     - medium
     - Shadow set copied at ``line_start``; window writes during a line are
       order-free by specification.
     - ``commit``
   * - R7
     - A reset of one domain toggled the APB handshake and replayed or
       invented an access.
     - high
     - No reset raises a request, the core acknowledges only a high
       request, with an error during its reset, and the slave starts only
       from the idle phase. Release 1.1 made the handshake four-phase (H1 to
       H5).
     - ``core_reset``, ``apb_reset``
   * - R8
     - ``s_axis_tready`` was high in the first cycle of a core reset and
       lost a beat.
     - medium
     - ``s_axis_tready`` and ``psum_out_valid`` load from the second
       synchronizer stage, and ``psum_out_valid`` also from the logic reset
       ``rst``.
     - port assertion in ``core_reset``
   * - R9
     - The cascade waited for a late upstream sum, and a missing one stalled
       the beam in every later slice.
     - high
     - ``psum_in`` is taken only in its due cycle; otherwise the own sum is
       sent and ``CASCADE_MISS`` is set.
     - ``cascade_faults``, ``head``
   * - R10
     - An unsigned delay wrapped a negative steering offset and read a
       stale or recent sample.
     - high
     - 13-bit signed total, masked outside the window before truncation.
     - ``steer_window``
   * - R11
     - The arms started near 70% density and the corner near 20%.
     - high
     - Weights and multipliers moved to the corner; density budgeted per
       quarter, none above 60%.
     - floorplan check at every placement
   * - R12
     - Lower-arm read pins faced the die edge in R0 or MY.
     - low
     - Lower arm in MX and R180.
     - floorplan check (macro orientations)
   * - S1
     - Focus and aperture, restarted at frame 0, were evaluated for the
       output frame instead of the echo time of the sample read, so an
       element 100 samples off axis was read 5 samples early.
     - high
     - Both advance with the depth count ``k = n - L - D0`` and hold their
       start values until it passes zero; one ``D0`` for every slice.
     - ``plain`` point target at depth, model's focus term
   * - S2
     - A line start during a parameter update activated a half-written set
       without any status.
     - high
     - ``COMMIT.PENDING``, written last; the copy happens only when it is
       set, and clears it.
     - ``commit`` (line start in mid-update without commit)
   * - S3
     - The stage before the last of a two-flop reset synchronizer can be
       metastable, so ``s_axis_tready`` could rise while the logic was
       still in reset.
     - medium
     - Three flops: a two-stage synchronizer whose second stage loads the
       port registers and a third register that resets the logic and also
       holds ``psum_out_valid`` low.
     - reset crossing check (two stages) in sign-off, netlist structure

Register handshake of release 1.1
---------------------------------

The change of release 1.1 was reviewed in the same way, by a reviewer who
had the requirements and the plan of the change, and gave H1 to H5. The
testbench of the change found H6 afterwards. Where
the RTL differs from the plan, the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - In a four-state netlist simulation with every flop unknown, a core
       reset that ended before the APB reset had cleared the request left
       request and acknowledge unknown with ``busy`` low. The core executed
       an unknown access, loaded unknown data into the configuration
       registers, and the first read returned an unknown ``apb_pready``.
     - high
     - At power-up ``rst_n`` rises no earlier than 6 ``apb_clk`` cycles
       after ``apb_rst_n`` fell, with both clocks running, and the release
       order is free after that. The acknowledge falls whenever the
       request is low, in reset or not.
     - four-state test on the patched RTL and on the ECO netlist with each
       release order (``make check-four-state-handshake``)
   * - H2
     - A one-cycle APB reset cleared the request while the acknowledge of
       access A was in the first synchronizer stage. The slave started
       window read B in the next cycle, took A's acknowledge as B's answer
       and returned A's read data.
     - high
     - Every APB reset holds ``apb_rst_n`` low for at least 5 ``apb_clk``
       cycles, so a stale acknowledge passes through during the reset.
       The core also clears ``busy`` when the request falls, so A runs to
       its end without an answer, and it starts B only once A's steps are
       done.
     - ``apb_reset`` (a minimum-length APB reset in each phase of an
       access, then a window read that must get its own answer) and the
       testbench's assertion of the minimum length on its own resets
   * - H3
     - Every access that met a core reset completed with ``apb_pslverr``.
       For a write already acknowledged without error the error bit would
       change just as the APB side sampled it, so ``apb_pslverr`` could go
       metastable or miss the reset.
     - high
     - The outcome is set in the cycle in which the acknowledge rises, and
       the read data and error bit change only in that cycle. The plan gave
       every access acknowledged in the reset ``apb_pslverr`` and no
       effect. In the RTL an access that has reached its execute step
       (register access), its read merge or its memory write (window
       access) by the reset's first cycle has made its effect and completes
       with its own answer, and only earlier phases get ``apb_pslverr``.
     - ``core_reset`` (a core reset in each phase of an access) and the
       assertion in ``rbf_regs`` ("response changed while the acknowledge
       did not rise")
   * - H4
     - The layout change finds the cones to replace by register name, so
       renamed handshake registers would look like flops added and removed,
       which the kept clock tree and scan chains forbid.
     - low
     - Every register keeps its release 1.0 name, with a comment where the
       meaning changed (``request_toggle``, ``acknowledge_toggle``,
       ``busy``). No flop is added or removed, and
       ``window_done`` only loses its reset.
     - the ``[frozen]`` check of the change's sign-off configuration (clock
       tree, placement) and the equivalence checks
   * - H5
     - The plan counted a full extra round trip for the return phase, which
       overstated the access time.
     - low
     - The return phase overlaps the ``apb_pready`` cycle and the next
       setup phase, so a back-to-back register access takes 6 ``apb_clk``
       cycles against 5 from idle. Window accesses take 5 to 7 cycles from
       idle and 6 to 8 back-to-back.
     - ``registers`` (back-to-back register and window accesses), which
       prints the access times as figures
   * - H6
     - Found by the testbench of the change, not by the review. A core
       reset that kept the logic in reset for one cycle met a window access
       in its execute step or its wait for the memory. The reset emptied
       the steps, ``busy`` stayed set, and no answer and no refusal came, so
       ``apb_pready`` never rose and every later access waited too.
     - high
     - ``busy`` clears whenever the steps are empty without an answer, so
       the access restarts once the reset ends and completes with its own
       answer. The interface notes state the outcome of a core reset
       shorter than 5 ``clk`` cycles at ``rst_n``.
     - ``core_reset`` (core resets of one and two ``clk`` edges in the
       decode, execute and memory wait steps), which fails on the RTL
       before the fix

The 1.1 GHz grade
-----------------

The grade was reviewed in the same way, by a reviewer who had the
requirements, the plan with the grade, and the limits of both grades,
and who worked the budgets through. The review gave G1 to G4, and the plan
and the grade's limits were fixed as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench takes its clock period from the design description,
       and the plan changed the period only in the flow and the limits. The
       power workload would then toggle ``clk`` at 1.0 ns against the
       SDC's 0.909 ns, 10% slower where the power check allows 1%, so
       power and IR drop would fail, or read about 9% low if the gap went
       unseen. The bench would never run ``apb_clk`` at the grade's 11:1
       ratio either.
     - medium
     - The grade's design description gives ``clk`` 0.909 ns, so bench,
       coverage, mutants and workload run at the grade's period with
       ``apb_clk`` at 11:1. Every figure of the bench that counts cycles
       must come out as in release 1.1.
     - the grade's sign-off ``bench``, ``power`` and ``ir`` checks, and the
       bench figures in the release 1.2 record
   * - G2
     - The bar was a partial sum latency of at most 4 cycles, so a
       grade that added a stage to close a path (3 cycles) would pass. A
       chip with the frame offsets of release 1.1 would then take
       ``psum_in`` a cycle early and drop every upstream sum. Nothing held
       the bank read to output latency.
     - medium
     - The grade's limits pin ``bench_psum_latency_cycles`` at exactly 2,
       and the bank read to output latency must equal release 1.1's (12
       cycles from the first read) on the final netlist.
     - the grade's sign-off ``goals`` check, and ``check-latency`` on the
       grade's final netlist
   * - G3
     - 256 samples of history are 6.4 us at 40 MSPS but 5.82 us at
       44 MSPS, and the delay window of 234.875 samples shrinks from
       5.87 us to 5.34 us. A pair at a delay of 5.6 us is 224 samples at
       40 MSPS, inside the window, and 246.4 samples at 44 MSPS, beyond
       it, so it is masked and its channel drops out of that beam. Keeping
       6.4 us would take 282 samples, more than a bank holds.
     - medium
     - None in the layout, since the banks and the outline are fixed. The
       specification and the integration notes give the history and the
       delay window in samples and in time for each grade.
     - the documents. The masking itself is the release function, which
       ``steer_window`` covers in samples.
   * - G4
     - The SRAM model is one typical table with a 218 ps access, derated to
       240 ps. At 0.909 ns the stage after the bank read keeps about
       +39 ps, so a slow-corner access above about 279 ps would fail it,
       and the stage cannot be split without a cycle of latency. The
       figures of that path were not marked as estimates.
     - low
     - The bank path figures are marked as estimates, the specification
       derives the access that the stage tolerates (about 279 ps at
       0.909 ns, 370 ps at 1.0 GHz), and the logic after the SRAM in that
       stage stays as it is.
     - the grade's sign-off timing on the typical-only view, marked as an
       estimate in the release 1.2 record

Power recovery after release 1.2
--------------------------------

The low-power derivative was reviewed in the same way, by a reviewer who
had the requirements, the plan with the derivative, and the released RTL,
flow scripts and run records, and who worked ordinary frames, resets, scan
and the power budget through it. The review gave P1 to P4. The bank read
with a gated clock, the window memory's enable through each reset, scan
shift and capture, and the latencies held up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The release tree stage takes each SRAM clock pin off its net, walks
       up from the old net through buffers to the root, and feeds the SRAM
       from two levels above the nearest leaf of that root. With a gate in
       the wrapper the walk stops at the gate and finds no root, so the SRAM
       hangs on another unit's gated branch, such as the lane's write gate
       beside each bank. The bank is then clocked only when a write is due
       and never reads. A lone ``ICGx1`` at the 25 fF pin would also give
       about 330 ps of slew at SS, and its delay would give back the 40 ps
       advance of the SRAM clock.
     - high
     - The derivative's tree stage, selected by its layout settings, takes
       the wrapper gate's clock input off the net before the tree, hangs
       the nine gates on a branch of their own, a ``BUFx16f`` beside the
       tree's root fed from the clock port's net, so that no gate loads a
       net of the balanced register tree, and drives the SRAM pin from the
       gate through a ``BUFx12f``. The stage stops with an error when an
       SRAM has no gate of its own.
     - the sign-off's ``clocks`` check and the bench on the final netlist
       (``gatesim``) in each gated configuration's sign-off; SRAM clock
       arrivals and leads in ``runs/sram_branch.rst``
   * - P2
     - The power breakdown counted leakage twice and summed to 55.72 mW,
       and the SRAM estimate scaled the macros' leakage with the enable
       rate. With no register gate at all, 8.3 + 12.3 + 16.8 = 37.4 mW met
       the planned total of 38.0 mW, on a saving that rests on the SRAM
       views alone.
     - high
     - The table is corrected (standard cells 16.81 mW with their leakage),
       the total goal follows from the corrected parts (at most 35.0 mW),
       and the standard cells (``sequential_power_mw + clock_power_mw +
       combinational_power_mw``, at most 14.0 mW) are a goal of the
       sign-off configuration. Every SRAM power figure is a model figure.
     - the derivative's ``goals`` check
   * - P3
     - The registers to gate are chosen from one workload's activity, and
       the equivalence checks compare the netlist only with the patched
       RTL, so nothing but the bench holds the derivative to release 1.1's
       function.
     - low
     - A register-by-register proof of the derivative's final netlist
       against the release 1.1 RTL, with the clock gates proved as enables.
     - ``make check-equivalence-lowpower-release``, which fails: the
       checker takes a gate as an enable only in front of flops and
       compares each SRAM at its pins, where the gated clock differs from
       the free one (listed in the README). The stand-in
       ``make check-equivalence-lowpower-gated`` reads each wrapper gate as
       a buffer once its enable is found to be the SRAM's ``ce_in``, and
       proves 34,972 of 34,972 points with 16,745 register pairs.
   * - P4
     - Holding an enable added in the RTL at 1 gives back release 1.1's
       logic, which the bench passes by construction, and the sign-off's
       proof that such a mutant changes no output may not finish in time.
     - low
     - No register enable is added in the RTL (specification, Registers
       left ungated), so there is no such mutant.
     - the sign-off's ``mutants`` check on the derivative, which passed in
       ``lowpower_signoff`` with the one survivor of the releases
       (the inverted clock at the gate of the steering word of pair 53)

Spare cells and the line-start change after release 1.3
-------------------------------------------------------

The spare-cell base and the line-start change were reviewed in the same way,
by a reviewer who had the requirements, the plan with the change, and the
released sequencer RTL, testbench, model, layout stage scripts and run
records, and who worked single and held line starts, resets, scan, the grid
check, the spare placement and the budgets through it. The review gave S1 to
S5, which are this change's cases and not the S1 to S3 of the plan's review
above. Single-cycle strobes,
resets across a pulse, the four-state start, the ``line_start`` setup budget,
hold on the new pin path, scan counts and balance, the power of the spare
flops and the kinds kept by the metal-only change held up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The released ``multiline`` run starts lines at ``s`` and ``s + 1``.
       Release 1.3 and the model take both and send the second line's first
       sum at ``s + O + 23``. With the change the two cycles are one pulse,
       the first line runs and its sum comes at ``s + O + 22``, so the model
       reports an unexpected and a missing sum. Patching only the model
       would leave the run's later line starts a cycle off its grid.
     - high
     - The specification and the interface notes state that strobes in
       consecutive cycles are one pulse. The bench patch moves the run's
       second strobe to ``s + 2``, and its later line starts with it, and
       lists the run as changed.
     - the patched ``multiline`` run and the held-pulse runs (2, 3, 6 and
       30 cycles, idle and while a line runs)
   * - S2
     - With the sequencer on an unrelated clock and a synchronizer in front
       of the slices, the first high cycle of a pulse moves by one with the
       clocks' phase. A line 150 frames later then starts at ``t + 3751``
       or ``t + 3749``, sets ``OFF_GRID`` and cuts the old frame, whatever
       the pulse width.
     - high
     - None in the design, which serves a sequencer in the ``clk`` domain.
       The integration notes require ``line_start`` synchronous to ``clk``,
       with the first high cycle of each pulse a whole number of frames
       after the previous one's, and state that a slipped pulse is off-grid
       as specified.
     - the integration notes (Line start and stream), and the held-pulse
       run whose first cycle is one cycle off the grid, which expects
       ``OFF_GRID``
   * - S3
     - The placement stage removes the bank-channel keep-outs only after the
       stitch and the ``scan_en`` tree, and the legalizer takes any blockage
       as hard. Legalizing the spares on their own there would push the
       lanes' read stages out of the channels or fail the placement check
       on the taps.
     - low
     - Clusters go on free spans found by query and are fixed there. The
       stage's one detailed placement legalizes the other cells around them.
     - the spare base's placement and its floorplan check
   * - S4
     - A grid laid from the core's corner puts both columns near the channel
       of banks 0 and 1 inside the banks, and leaves that channel, with
       lanes 0 and 1's bank read stage and SRAM input hold paths, about
       56 um from a cluster.
     - low
     - Columns stand in the channels between the banks, with further
       columns between and outside them (specification, Spare cells).
     - the table of the distance from every logic cell to its nearest
       cluster in the base's run record (``runs/spares_base.rst``)
   * - S5
     - After a scan shift every flop holds scan data, ``line_start_previous``
       too, and the plan relied on a core reset after scan test that the
       specification did not require.
     - low
     - The specification's test section requires both resets, applied as at
       power-up, after every scan test before functional use.
     - the specification (Test), and the scan shift check, which ends with
       both resets

The compact derivative after release 1.4
----------------------------------------

The compact derivative was reviewed in the same way, by a reviewer who had
the requirements, the plan with the derivative, and the released
specification, floorplan scripts, spare-cell stage, run records and SRAM
views, and who worked the outline arithmetic, bank rows, middle band, pins
per edge, IR drop, routing and path lengths through it. The review gave C1
to C3. C1 was answered without a change, and the plan was fixed for C2 and
C3 as the table gives. Row fit, the middle band, pins per edge, the area
chain, the IR drop, average track use, the latencies and every path length
held up.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 65% start and the rectangle depart from the requirement's 52%
       and L outline, the flow's band of 48% to 56% and the floorplan
       check. At 52% a rectangle would need about 30,000 um2 and save
       almost nothing against the L's 30,349 um2.
     - high
     - None. The compact is a derivative with its own outline and start,
       as the grade is one with its own clock. Releases 1.0 to 1.4 keep the
       L, the 52% start, their bands and their checks, and the compact has
       its own band (63% to 67%) and floorplan check. The specification
       states that the whole saving comes from the higher start.
     - the released layouts' unchanged final DEFs and floorplan checks, and
       the compact's own utilization and floorplan checks
   * - C2
     - With a 3-cycle ``line_start`` pulse from ``t`` a release 1.1 slice at
       position ``p`` restarts at ``t + 12 + 2p``, while a compact slice at
       ``p + 1`` takes the pulse once and restarts at ``t + 12 + 2p``
       instead of ``t + 14 + 2p``. Every ``psum_in`` misses its due cycle
       and every beam falls back to the local sum with the status bit set.
       Every pulse of 2 to 6 cycles fails, and the grade runs on another
       clock.
     - high
     - The integration notes state that a compact slice shares a cascade
       with release 1.4's line-start layout under any pulse, with the
       earlier 1.0 GHz layouts only when every strobe is one cycle long,
       and never with the 1.1 GHz grade.
     - the integration notes (The compact derivative), and the bench's
       held-pulse runs on the patched RTL
   * - C3
     - The core height must be 1.08 um plus whole 2.16 um steps, so an
       estimated 120.3 um snaps to 119.88 or 122.04 um. One step is
       425 um2 of die, and snapping up gave 24,443 um2 against a limit of
       24,300 um2.
     - low
     - The core height is fixed at 119.88 um and the width follows from 65%
       of the compact's own floorplan area. The locked limit is 24,600 um2,
       and the floorplan of ``make compact`` gave a die of 24,040.9 um2
       (196.992 x 122.040 um).
     - the sign-off's ``goals`` check on ``die_area_um2``, and the
       compact's utilization check
