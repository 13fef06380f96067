Release 1.2
===========

Release 1.2 is commit d24e1e9. It adds the 1.1 GHz grade beside release 1.1.
A clean clone of it, with ``build/`` linked to an empty folder under
``/var/cache``, ran ``make signoff``, then the release 1.0 sign-off again on
its own (see below) and ``signoff run signoff/siamang_rbf_1100mhz.toml
--release``. CI ran on another clean clone, of commit 241e6a1.

make signoff
------------

``make signoff`` synthesized and laid out release 1.0 with its hand-off
views, made the change of release 1.1 on that database with its views, then
synthesized the grade at 0.909 ns, laid it out in full and wrote its views.
It checked the released final DEFs, ran the three sign-off configurations
side by side (5 cores each), the own checks on every layout, the three
hand-off read-backs and every check's bad inputs, and ended after 7,544 s (125.7 minutes) with exit 2, listing one failure:

.. code-block:: text

   Failed:
     signoff run signoff/siamang_rbf.toml

The three layouts came out as follows (``sha256sum`` on the clone's final
DEFs, and ``make check-release-defs``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
     - Against
   * - release 1.0, ``build/pnr/final.def``
     - ``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``
     - as released (``runs/release_1_0.rst``)
   * - release 1.1, ``build/pnr_handshake/final.def``
     - ``08ef41674c279dbf939a28a8ea1f020039ce4a7a15cf1abf7166d1b905ae30de``
     - as released (``runs/release_1_1.rst``)
   * - grade, ``build/pnr_1100mhz/final.def``
     - ``5fe9ccd0b727a6b9...``
     - the same as the layout of ``grade_signoff``

The grade's abstract LEF is byte for byte release 1.1's, and so are its
netlist and SS Liberty view those of the development build.

Three sign-off runs at once took more memory than the machine has (48 GB by
the memory log at 03:28), and the kernel stopped the release 1.0 run two
minutes in, after its ``design`` check:

.. code-block:: text

   Out of memory: Killed process 12106 (python3) total-vm:9647508kB, anon-rss:5886612kB ...

``make signoff`` therefore listed that run as failed. The release 1.1 and
grade runs went on and passed:

.. code-block:: text

   SIGNOFF PASS siamang_rbf_handshake: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_1100mhz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

We ran the release 1.0 configuration again on its own, on the same clone and
its build, once the two had ended (``signoff run -j 7 signoff/siamang_rbf.toml
--out build/signoff/siamang_rbf_alone``, beside the ``--release`` run below):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS siamang_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   real 41m34.041s

The ``Makefile`` after the release (391ff8c) signs off the two releases side
by side and the grade after them, so that at most two runs share the memory.
That order has not yet run from a clean clone.

``lock`` had no locked files beside the clone during ``make signoff`` and
read N/A. The locked files were placed beside the clone before the two later
runs, which compared them.

Own checks
----------

Every own check in ``make signoff`` passed, on each layout, and each failed
on its bad input. The lines of the grade, and the checks of the released
layouts:

.. code-block:: text

   build/pnr/final.def: OK
   build/pnr_handshake/final.def: OK
   Release pins: flow/release_pins.txt as floorplanned
   Fanout: worst 24 sinks, limit 24, 0 registers over it
   VT share: SLVT 5.4 % of instances, limit 35.0 %
   Utilization: the L core starts at 51.9 %, within 48 to 56 %
   Utilization: every quarter within 60.0 %
   Balance: spread 129.9 ps, limit 227.2 ps (a quarter of the 909 ps period)
   Clock tree: skew 38.7 ps
   Latency: at most 12 cycles from a first read, limit 13
   scan shift: 32 chains of 523 to 524 flops, 0 faults
   four-state: s_axis_tready 1, psum_out_valid 0, apb_pready 0, apb_pslverr 0, none unknown   (RTL and netlist, each order)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 47 s (build/pnr_1100mhz/final.v ...)
   Hand-off read-back: PASS

The grade's latency check asked for release 1.1's 12 cycles from a first
read (``LATENCY_FIRST_READ``) and got them. Release 1.0 and 1.1 gave the
same own-check figures as in ``release_1_1.rst`` (release 1.0: balance 123.0
ps, skew 31.1 ps; release 1.1: skew 31.0 ps; both SLVT 2.3%, fan-out 24,
equivalence 34,972 of 34,972).

signoff run --release
---------------------

``signoff run signoff/siamang_rbf_1100mhz.toml --release`` on the same clone,
after ``make signoff``, with the locked files beside it:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS siamang_rbf_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   real 43m36.244s

CI
--

``.ci/run`` on a clean clone of 241e6a1 with an empty ``HOME`` passed in
790 s (13.2 minutes), while ``make signoff`` above shared the machine. It
ran the release 1.0 and 1.1 benches, coverage and mutants, the release 1.0
flow through placement with its checks, proof and early sign-off, and beside
them the grade's ``lock`` and ``design`` checks, its flow through placement,
the flow checks, the proof of its placed netlist and its early sign-off:

.. code-block:: text

   SIGNOFF PARTIAL siamang_rbf_1100mhz (not signed off): 4 passed; not applicable: lock; ...   (early, placed DEF)
   rc=0   real 13m9.946s

After the release record, ``.ci/run`` passed again on clean clones with the
machine otherwise idle: in 622 s on dc35d81 and in 577 s on a8787bf.

A first CI run on the release commit failed in the grade's part: a run of
``--only lock`` with no locked files beside the clone judges nothing, and
``signoff`` fails such a run. CI now runs the grade's lock with its
``design`` checks (241e6a1).

Release 1.1 against the grade
-----------------------------

Figures of the release run's sign-off folders (``make signoff`` above), which
equal those of ``handshake_signoff`` and ``grade_signoff`` on every row.
Slacks in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 1.0 GHz
     - Grade, 0.909 ns
   * - setup, func, SS / TT / FF
     - +49.0 / +222.8 / +286.2
     - +26.6 / +143.2 / +190.0
   * - hold, func, SS / FF
     - +31.8 / +9.0
     - +18.8 / +5.6
   * - setup, shift, SS / FF
     - +924.8 / +960.8
     - +901.1 / +954.4
   * - hold, shift, SS / FF
     - +31.8 / +9.0
     - +18.8 / +5.6
   * - worst setup path at SS
     - ``u_apodize.product_data[25]`` to ``u_reduce.half_sum[1][26]``, depth
       22
     - ``u_apodize.product_data[87]`` to ``u_reduce.half_sum[1][25]``, depth
       19
   * - worst hold path at FF
     - scan link into ``g_lane[6].u_lane.bank_samples[41]/SI``, depth 0
     - scan link into ``u_regs.g_steer[10].word[4]/SI``, depth 0
   * - bank read to ``blend_step`` (estimate)
     - +130.1
     - +156.2
   * - ``s_axis_tdest`` to ``u_ingress.main_hot``
     - +102.7
     - +43.6
   * - cells, synthesized / placed
     - 50,389 / 55,285
     - 50,560 / 54,942
   * - cell area
     - 9,741.2 um2
     - 9,765.6 um2
   * - wire
     - 360,257 um
     - 353,057 um
   * - SLVT / LVT / RVT, final
     - 2.3% / 10.2% / 87.5%
     - 5.4% / 11.5% / 83.1%
   * - hold buffers
     - 714
     - 694
   * - power: internal / switching / leakage / stated SRAM
     - 35.65 / 5.38 / 1.19 / 12.30 mW
     - 39.38 / 5.83 / 1.21 / 13.53 mW
   * - power: clock / sequential / combinational / macro
     - 5.27 / 9.34 / 2.20 / 37.72 mW
     - 5.83 / 10.37 / 2.41 / 41.34 mW
   * - power, total (estimate)
     - 54.52 mW
     - 59.96 mW
   * - static IR drop (estimate)
     - 1.85% (13.0 mV)
     - 2.03% (14.2 mV)
   * - clock skew (sign-off) / latency
     - 31.7 / 221.1 ps
     - 37.3 / 231.4 ps
   * - lane stage spread (``check-balance``)
     - 123.0 of 250 ps
     - 129.9 of 227.2 ps
   * - bench: beam sums per sample, partial-sum latency
     - 4, 2 cycles
     - 4, 2 cycles
   * - bench: register access from idle / back-to-back
     - 5 / 6 ``apb_clk`` cycles
     - 5 / 6
   * - bench: window access, fewest / most seen
     - 5 / 8
     - 5 / 7
   * - bank read to output (``check-latency``)
     - 9 to 10 from the last read, 12 from the first
     - 9 to 10 from the last read, 12 from the first
   * - coverage, mutants (default draw)
     - 100%, 29 of 30, 20 of 20
     - 100%, 29 of 30, 20 of 20

The worst paths at SS and FF of the grade, ten and five, are the tables of
``grade_signoff.rst``; the release run's reports give the same tables (``make
worst-paths`` on both folders, compared with ``diff``). Every timing figure
through an SRAM, the SRAM power and the IR drop rest on the typical-only
SRAM views and the stated SRAM power, so they are estimates.

What the runs left out
----------------------

- The DRC deck ran on 84 of the die's 416 windows in each sign-off run.
- The sign-off's RTL comparison left compare points on random cycles in each
  configuration (157 of 52,332 in release 1.1 and 153 of 52,392 in the
  grade); the own register-by-register proofs close them.
- The grade's window access of 8 ``apb_clk`` cycles was not seen.
- The order of sign-off runs of the present ``Makefile`` has not run from a
  clean clone.
