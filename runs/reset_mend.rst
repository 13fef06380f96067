Reset mend
==========

A core reset with ``rst_n`` sampled low at one ``clk`` edge let a beam sum of
the aborted line leave ``psum_out``, and the RTL assertion "masked pair of
lane N has a product" fired after a core reset of one or two edges. This
record gives the cause, the mend, the bench run that shows both, and the
layouts that carry the mend.

Cause
-----

The core reset synchronizer (``u_core_reset_sync``) drives ``port_enable``
from its second stage, and the register ``rst`` follows one edge later. For
a reset sampled at edge E0 alone, ``port_enable`` is low after E1 only, and
``rst`` is high after E2 only, so in the cycle between E2 and E3 ``rst`` is
high while ``port_enable`` is high again. At E3 the logic's valid bits are
cleared, ``sum_valid`` among them, and at the same edge the port registers
loaded ``send = sum_valid && port_enable`` with the pre-reset ``sum_valid``:
a beam due in that cycle left ``psum_out`` with the aborted line's sum.

The assertion in ``rbf_reduce`` holds a masked pair's product to zero. The
reset clears ``sample_valid`` and ``product_valid``, while ``sample``,
``sample_copy`` and ``product_data`` load from stages that the same edge has
not cleared, so a product stands for up to two cycles beside a cleared valid
bit. That product never reaches a sent sum: no line runs after the reset,
and the accumulator reloads at the first slot of every beam.

Mend
----

``eco/reset/rtl.patch``, applied after the patches of ``eco/handshake``:

- ``rbf_cascade``: ``send = sum_valid && port_enable && !rst``, so the port
  registers load nothing while the logic is in reset;
- ``rbf_reduce``: the product assertion is checked only when ``rst`` was low
  at the two edges before, which is what the data path guarantees.

``s_axis_tready`` loads ``port_enable && !spare_next``. After a reset of one
edge it is low in the cycle in which ``rst`` is high and rises at E3, the
edge at which the logic leaves reset, so a beat that it takes at E4 or later
meets cleared logic, and the one it takes at E2 is one that the reset drops,
as for any reset. Its ``spare_next`` is computed from unreset state at E3;
a stale 1 refuses a beat for one cycle more, and a stale 0 gives the value
of the cleared state. It was left as it is.

Release 1.0 builds the frozen source (``rtl/``, ``tb/`` and ``design.json``
are locked) and is not mended; every other configuration starts from
release 1.1's patched source, so it carries the mend.

Bench
-----

``eco/reset/bench.patch`` ends the ``core_reset`` run with 50 core resets,
``rst_n`` low at one and at two ``clk`` edges at each of the 25 phases of a
frame, each 24 frames into a line that reads pairs, with the RTL assertions
on. A monitor fails on ``psum_out_valid`` from the cycle in which the reset
reaches the logic until the next ``line_start``, and the reference model
compares every beam sum of the next line, which must hold sums with signal
(apertures inside the slice at ``ELEMENT_BASE`` 0, which each reset
restores, and a common delay of 8). The bench holds twelve runs at most
(the sign-off's design rule), so this is the last part of an existing run
rather than a run of its own.

Runs of the simulator, two-state, seed 1, ``+test=core_reset`` on the
patched release 1.1 source:

.. list-table::
   :header-rows: 1

   * - Source
     - Result
   * - mended
     - BENCH PASS; 50 short resets, 1,441 beam sums with signal compared on
       their lines (at least 26 a line), none sent while quiet
   * - mended, at 0.909 ns (the grade's period)
     - BENCH PASS, the same counts
   * - mended, line-start change's source
     - BENCH PASS, the same counts
   * - without the ``rbf_cascade`` change
     - fails: 4 beams sent after resets of one edge (beam 2 in cycle
       57,869, beam 3 in 60,447, and two more), 8 mismatches
   * - without the ``rbf_reduce`` change
     - fails: 200 lines "masked pair of lane N has a product"

``make check-reset-mend-cases`` repeats the first failure from a random
two-state start and must see it (4 beams, 21 s). In the sign-off's bench the
twelve runs took 13.6 s together (``rtl_simulation_s`` of the change's
``--only lock,design,bench,coverage,mutants`` run), with lines and branches
at 100% and the one known mutant survivor.

Layouts
-------

The mend changes one gate of logic, but every configuration that carries it
was laid out again rather than changed in metal: release 1.1 by its layout
change on the release 1.0 database, now with the cones of 344 end points
(309 of the handshake and the 35 port registers of ``psum_out``), the grade,
the derivative, the spare-cell base and the compact in full, and the
line-start change in metal on the new base with its own stage. The stages
are those of release 1.5, unchanged; no ECO script or patch became unused.

Sign-off before and after
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's figures against release 1.6's, from ``runs/signoff.csv`` of
each (``runs/release_1_6.rst``). Slacks in ps, power in mW:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold FF
     - Power
     - Standard cells
     - Hold buffers
   * - release 1.1
     - +49.0 to +39.0
     - +9.0 to +9.0
     - 54.52 to 54.54
     - 16.81 to 16.82
     - 714 to 720
   * - grade
     - +26.6 to +29.1
     - +5.6 to +8.4
     - 59.96 to 59.64
     - not a goal
     - 694 to 1,071
   * - derivative
     - +42.1 to +39.1
     - +5.1 to +7.6
     - 34.00 to 34.12
     - 13.43 to 13.55
     - 580 to 1,778
   * - spare-cell base
     - +62.0 to +42.9
     - +6.9 to +7.6
     - 33.96 to 34.27
     - 13.39 to 13.70
     - 916 to 1,449
   * - line-start change
     - +62.0 to +42.9
     - +6.9 to +7.6
     - 33.96 to 34.27
     - 13.39 to 13.70
     - the base's
   * - compact
     - +48.6 to +35.9
     - +5.0 to +5.4
     - 33.85 to 33.99
     - 13.28 to 13.42
     - 1,062 to 1,624

Release 1.1's worst setup path now runs from ``u_cascade.upstream_data``
through the copy of the cascade adder that the change placed with its new
cones to ``u_cascade.psum_out_data[30]``. The derivative's tree stage hung
lanes 2 and 3's SRAMs on the clock port's net and inserted 1,234 hold
buffers; the compact's tree came out with 36.9 ps of skew against its
target of 31.0 ps. Both are listed as open in the README; neither was
traced further.
