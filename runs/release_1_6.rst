Release 1.6
===========

Release 1.6 carries the reset mend (``runs/reset_mend.rst``) in release 1.1,
the grade, the derivative, the spare-cell base, the line-start change and
the compact, each laid out again; release 1.0 builds the frozen source and
is unchanged. A clean clone of ce85e38, with ``build/`` linked to an empty
folder under ``/var/cache``, ran in a bare environment (``PATH`` of
``/usr/local/bin``, ``/usr/bin`` and ``/bin``, an empty ``HOME``,
``FLOW_HOME`` set to the machine's flow folder)::

  make signoff SIGNOFF_FLAGS=--record LS_SIGNOFF_FLAGS=--release CP_SIGNOFF_FLAGS=--release

from 23:46:07 to 02:31:01 UTC (9,894 s), with exit 2. The clone lay under
``/var/cache``, where the locked limits are not beside the checkout, so
every run's ``lock`` check had nothing to compare (N/A); see Lock below.
The sign-off refuses ``--record`` and ``--release`` in one run, so the
line-start change's and the compact's runs stopped at once with SIGNOFF
ERROR, and they were run again by hand in the clone, first with
``--record`` and then with ``--release`` (below).

make signoff
------------

The builds took 17 minutes (23:46 to 00:03 UTC). ``make signoff`` listed:

.. code-block:: text

   Failed:
     signoff run signoff/siamang_rbf_line_start.toml --release
     check-equivalence-lowpower-release
     signoff run signoff/siamang_rbf_compact.toml
     check-clock (compact)

The two sign-off entries are the refused flag combination above.
``check-equivalence-lowpower-release`` is the listed proof of the
derivative against the release 1.1 RTL (``tb/pending``), which stopped at
the window memory's clock pin as before; its stand-in passed.
``check-clock (compact)`` is a miss: the compact's tree has 36.9 ps of skew
against its own target of 31.0 ps (README, Open).

The layouts came out with the final DEFs of ``signoff/release_defs.sha256``
(``make check-release-defs``, seven lines ``OK``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
   * - release 1.0, ``build/pnr/final.def``
     - ``b9e6a481c013...``, as released in 1.0
   * - release 1.1, ``build/pnr_handshake/final.def``
     - ``bd7f57e75ab9...``
   * - grade, ``build/pnr_1100mhz/final.def``
     - ``57a9ce5fd325...``
   * - derivative, ``build/pnr_lowpower/final.def``
     - ``d4e065cab1b7...``
   * - spare-cell base, ``build/pnr_spares/final.def``
     - ``e106bb271637...``
   * - line-start change, ``build/pnr_line_start/final.def``
     - ``5a494d744aea...``
   * - compact, ``build/pnr_compact/final.def``
     - ``e3b7f3d1ccd1...``

The five sign-off runs that ran in ``make signoff``, each with ``--record``:

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record            1,299 s
   SIGNOFF PASS siamang_rbf_handshake: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record        1,453 s
   SIGNOFF PASS siamang_rbf_1100mhz: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record          1,460 s
   SIGNOFF PASS siamang_rbf_lowpower: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record         1,469 s
   SIGNOFF PASS siamang_rbf_spares: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record           1,440 s

(the times are each run's last check; ``record`` is N/A in a run that
writes it). The change's goals held: 1,060 cells added (at most 1,089), 835
removed (at most 904), none moved or resized, 2,713 nets rerouted (at most
3,000).

Own checks
~~~~~~~~~~

Every own check and hand-off read-back passed on every layout but the two
listed above; 33 lines say that a bad input failed as it must, and seven
say ``Hand-off read-back: PASS``. ``check-reset-mend-cases`` came after
ce85e38 and was not part of this run; on the work tree it failed on its bad
input as it must (4 beams sent after one-edge resets). The proofs:

.. code-block:: text

   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs (build/pnr/final.v against design.json)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs (build/pnr_handshake/final.v against build/handshake/src/design.json)
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs (build/pnr_1100mhz/final.v against build/grade_1100mhz/design.json)
   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as enables 258 and 433 (build/pnr_lowpower/final.v against build/lowpower/src/design.json)
   Equivalence: FAIL, NOT-EQUIVALENT, 34972 of 34972 compare points, 0 register pairs, exit 1; 1 points differ; the designs differ at u_aperture.u_window_ram.u_ram.clk in frame 10
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 16745 register pairs, clock gates taken as enables 258 and 433 (build/pnr_lowpower/final.v against build/handshake/src/design.json)
   Equivalence: PASS, EQUIVALENT, 34999 of 34999 compare points, 16754 register pairs, clock gates taken as enables 258 and 433 (build/pnr_spares/final.v against build/spares/src/design.json)
   Equivalence: PASS, EQUIVALENT, 35001 of 35001 compare points, 16755 register pairs, clock gates taken as enables 258 and 433 (build/pnr_line_start/final.v against build/line_start/src/design.json)
   Equivalence: PASS, EQUIVALENT, 35001 of 35001 compare points, 16755 register pairs, clock gates taken as enables 258 and 433 (build/pnr_compact/final.v against build/compact/src/design.json)

The figures by layout, from the own checks of this run:

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization after placement
     - SLVT
     - Fan-out
     - Stage spread
     - Skew, insertion at SS
     - Scan
   * - release 1.1
     - 51.8% (release 1.0's placement)
     - 2.3%
     - 24
     - 147.1 ps
     - 31.1 ps, 214.6 to 245.6 ps
     - 32 chains of 523 to 524
   * - grade
     - 51.9%
     - 3.2%
     - 24
     - 104.6 ps of 227.2
     - 31.7 ps, 212.0 to 243.7 ps
     - 32 chains of 523 to 524
   * - derivative
     - 51.5%
     - 5.0%
     - 24
     - 133.0 ps
     - 51.4 ps, 274.0 to 325.4 ps
     - 32 chains of 523 to 524
   * - spare-cell base
     - 51.7%
     - 5.5%
     - 24
     - 97.9 ps
     - 32.9 ps, 313.0 to 345.9 ps
     - 32 chains of 525 to 526
   * - line-start change
     - the base's
     - 5.5%
     - 24
     - 97.9 ps
     - the base's
     - 32 chains of 525 to 526
   * - compact
     - 65.7% (middle band 61.8%, every region within 75%)
     - 4.0%
     - 24
     - 138.7 ps
     - 36.9 ps, 281.3 to 318.2 ps (target 31.0 ps: missed)
     - 32 chains of 525 to 526

Every latency check gave at most 12 cycles from a first read. Hold buffers,
counted by ``make hold-report`` on the work tree's build of 27bcb4f (the same
final DEFs): release 1.1 720, grade 1,071, derivative 1,778, spare-cell base
1,449, compact 1,624.

Memory
~~~~~~

``scripts/memory_peak.py`` over each pair (``build/signoff/memory.txt``)::

  release 1.0 and 1.1                    start 0.5 GiB  peak 42.5 GiB  294 samples
  grade and derivative                   start 0.9 GiB  peak 43.8 GiB  297 samples
  spare-cell base and line-start change  start 1.0 GiB  peak 23.4 GiB  292 samples
  compact, beside the own checks         start 0.9 GiB  peak 1.4 GiB  2 samples

The last two pairs are not a measure of a pair: the line-start change's and
the compact's runs stopped at once.

Runs of the line-start change and the compact
---------------------------------------------

In the clone, after ``make signoff`` (same bare environment)::

  signoff run -j 7 signoff/siamang_rbf_line_start.toml --record --out build/signoff/siamang_rbf_line_start
  signoff run -j 7 signoff/siamang_rbf_compact.toml --record --out build/signoff/siamang_rbf_compact
  signoff run -j 7 signoff/siamang_rbf_line_start.toml --release --out build/signoff/siamang_rbf_line_start_release
  signoff run -j 7 signoff/siamang_rbf_compact.toml --release --out build/signoff/siamang_rbf_compact_release

.. code-block:: text

   SIGNOFF PASS siamang_rbf_line_start: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   --record   1,508 s
   SIGNOFF PASS siamang_rbf_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   --record   1,374 s
   SIGNOFF PASS siamang_rbf_line_start: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   --release   1,564 s
   SIGNOFF PASS siamang_rbf_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   --release   1,149 s

Both ``--release`` runs have ``release`` true and nothing left out in
``report.json``, and their ``record`` check compared 23 of 23 figures with
the rows that the ``--record`` runs had just written. The ``--record`` runs
of the two ran side by side with the tail of ``make signoff``'s own checks,
the ``--release`` runs side by side with each other and, for the compact's,
with a CI run on a clean clone of a98aa9b (passed in 610 s).

Lock
----

On the work tree of a98aa9b, beside the locked limits, during this run,
``signoff run --only lock,design`` of each of the seven configurations
passed ``lock`` (every locked file equal, the locked limits included) and
``design``.

runs/signoff.csv
----------------

The recorded runs rewrote the rows of release 1.1, the grade, the
derivative, the spare-cell base, the line-start change and the compact;
release 1.0's rows came out unchanged. The file was copied from the clone.
