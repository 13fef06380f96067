Release 1.7
===========

Release 1.7 hangs the SRAM wrapper gates of the gated configurations on a
branch of their own (``runs/sram_branch.rst``) and lays out the derivative,
the spare-cell base, the line-start change and the compact again; release
1.0, release 1.1 and the grade are unchanged. A clean clone of 870ed49 in
``/work/clone17``, beside the locked limits, with ``build/`` linked to an
empty folder under ``/var/cache``, ran in a bare environment (``PATH`` of
``/usr/local/bin``, ``/usr/bin`` and ``/bin``, an empty ``HOME``,
``FLOW_HOME`` set to the machine's flow folder)::

  make signoff SIGNOFF_FLAGS=--record

from 04:36:54 to 07:40:36 UTC (11,022 s), with exit 2. The line-start
change's and the compact's runs with the release bars followed in the same
clone (below), since the sign-off takes ``--record`` and ``--release`` only
in separate runs.

make signoff
------------

``make signoff`` listed:

.. code-block:: text

   Failed:
     check-equivalence-lowpower-release

``check-equivalence-lowpower-release`` is the listed proof of the
derivative against the release 1.1 RTL (``tb/pending``), which stops at the
window memory's clock pin as before; its stand-in passed.

The layouts came out with the final DEFs of ``signoff/release_defs.sha256``
(``make check-release-defs``, seven lines ``OK``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Final DEF sha256
   * - release 1.0, ``build/pnr/final.def``
     - ``b9e6a481c013...``, as released in 1.0
   * - release 1.1, ``build/pnr_handshake/final.def``
     - ``bd7f57e75ab9...``, as in release 1.6
   * - grade, ``build/pnr_1100mhz/final.def``
     - ``57a9ce5fd325...``, as in release 1.6
   * - derivative, ``build/pnr_lowpower/final.def``
     - ``cfaf1689c415...``
   * - spare-cell base, ``build/pnr_spares/final.def``
     - ``51fdbd5623e8...``
   * - line-start change, ``build/pnr_line_start/final.def``
     - ``4b3a07b0c5e6...``
   * - compact, ``build/pnr_compact/final.def``
     - ``66bc86fae916...``

The seven sign-off runs, each with ``--record`` (the time is each run's
last check):

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record            1,544 s
   SIGNOFF PASS siamang_rbf_handshake: 29 passed; not applicable: antenna, rebuilt, levels, faults, record        1,694 s
   SIGNOFF PASS siamang_rbf_1100mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record          1,922 s
   SIGNOFF PASS siamang_rbf_lowpower: 29 passed; not applicable: antenna, rebuilt, levels, faults, record         1,922 s
   SIGNOFF PASS siamang_rbf_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record           1,569 s
   SIGNOFF PASS siamang_rbf_line_start: 29 passed; not applicable: antenna, rebuilt, levels, faults, record       1,624 s
   SIGNOFF PASS siamang_rbf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record  1,481 s

``lock`` passed in every run (3 of 3 items). Release 1.1's change kept its
goals: 1,060 cells added (at most 1,089), 835 removed (at most 904), none
moved or resized, 2,713 nets rerouted (at most 3,000). The line-start
change: 0 cells added, removed, resized or moved, 6 nets rerouted.

Figures of the four new layouts from their ``report.json`` (ps at the
functional mode, power on the workload):

==================================  ==============  ==============  ==============  ==============
Figure                              Derivative      Spare-cell      Line-start      Compact
                                                    base            change
==================================  ==============  ==============  ==============  ==============
setup SS / TT / FF                  +45.3 / +196.4  +44.8 / +208.1  +44.8 / +209.0  +46.9 / +221.0
                                    / +269.0        / +278.5        / +275.3        / +284.1
hold SS / FF                        +24.8 / +7.9    +26.2 / +8.5    +26.2 / +8.5    +26.7 / +6.5
shift: setup SS, hold FF            +922.0, +7.9    +926.2, +8.5    +926.2, +8.5    +919.9, +6.5
power, standard cells (mW)          33.88, 13.30    34.07, 13.50    34.07, 13.50    33.74, 13.16
IR drop                             0.89% (6.3 mV)  0.89% (6.3 mV)  0.89% (6.3 mV)  0.92% (6.4 mV)
placed cells, cell area (um2)       54,342,         54,593,         54,593,         54,597,
                                    9,705.2         9,761.6         9,761.6         9,743.4
sign-off ``clock_skew_ns`` (ps)     28.0            24.1            24.1            19.7
==================================  ==============  ==============  ==============  ==============

In release 1.6's layouts: setup at SS +39.1, +42.9, +42.9 and +35.9 ps,
power 34.12, 34.27, 34.27 and 33.99 mW, standard cells 13.55, 13.70, 13.70
and 13.42 mW.

Own checks
~~~~~~~~~~

Every other own check and hand-off read-back passed on every layout: 34
lines say that a bad input failed as it must (``check-reset-mend-cases``
among them), and seven say ``Hand-off read-back: PASS``. The proofs of the
final netlists:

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

The figures of the four new layouts from their own checks in this run:

.. list-table::
   :header-rows: 1

   * - Layout
     - Utilization after placement
     - SLVT
     - Fan-out
     - Stage spread
     - Skew, insertion at SS
     - Scan
   * - derivative
     - 51.5%
     - 3.2%
     - 24
     - 134.3 ps
     - 32.1 ps, 222.2 to 254.2 ps
     - 32 chains of 523 to 524
   * - spare-cell base
     - 51.7%
     - 3.1%
     - 24
     - 113.0 ps
     - 24.3 ps, 226.9 to 251.2 ps
     - 32 chains of 525 to 526
   * - line-start change
     - the base's
     - 3.1%
     - 24
     - 113.0 ps
     - the base's
     - 32 chains of 525 to 526
   * - compact
     - 65.7% (every region within 75%)
     - 2.7%
     - 24
     - 157.1 ps
     - 23.2 ps, 207.3 to 230.5 ps (target 31.0 ps: met)
     - 32 chains of 525 to 526

Every latency check gave at most 12 cycles from a first read. Release 1.1
and the grade gave the figures of release 1.6 (``runs/release_1_6.rst``).
Hold buffers, counted by ``make hold-report`` on the work tree's builds of
49abd9d (the same final DEFs): derivative 1,666, spare-cell base 1,339,
compact 1,455; the line-start change has the base's and uses one spare
delay cell.

Memory
~~~~~~

``scripts/memory_peak.py`` over each pair (``build/signoff/memory.txt``)::

  release 1.0 and 1.1                    start 2.1 GiB  peak 45.0 GiB  343 samples
  grade and derivative                   start 3.3 GiB  peak 44.7 GiB  388 samples
  spare-cell base and line-start change  start 0.9 GiB  peak 44.8 GiB  328 samples
  compact, beside the own checks         start 0.9 GiB  peak 22.0 GiB  299 samples

Runs with the release bars
--------------------------

In the clone, after ``make signoff`` (same bare environment), side by side::

  signoff run -j 7 signoff/siamang_rbf_line_start.toml --release --out build/signoff/siamang_rbf_line_start_release
  signoff run -j 7 signoff/siamang_rbf_compact.toml --release --out build/signoff/siamang_rbf_compact_release

.. code-block:: text

   SIGNOFF PASS siamang_rbf_line_start: 30 passed; not applicable: antenna, rebuilt, levels, faults   1,622 s
   SIGNOFF PASS siamang_rbf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   1,472 s

Both have ``release`` true and nothing left out in ``report.json``, and
their ``record`` check compared 23 of 23 figures with the rows that the
``--record`` runs of ``make signoff`` had just written. They started at
07:09, beside the last own checks of ``make signoff``.

After the release
-----------------

The commit after 870ed49 that changed the comment of ``flow/lowpower.tcl``
changed the derivative's stage stamps; ``make lowpower-finish`` in the work
tree then ran every stage again and wrote the same final DEF
(``cfaf1689c415...``).

runs/signoff.csv
----------------

The recorded runs rewrote the rows of the seven configurations; those of
release 1.0, release 1.1 and the grade came out unchanged. The file was
copied from the clone.
