Release 1.1
===========

Release 1.1 is commit 4782dd9. A clean clone of it, with ``build/`` linked to
an empty folder under ``/var/cache``, ran ``make signoff`` and then
``signoff run signoff/siamang_rbf_handshake.toml --release``. CI ran on
another clean clone of the same commit.

make signoff
------------

``make signoff`` synthesized release 1.0, laid it out, wrote its hand-off
views, then built the patched copy, synthesized it, copied the changed cones
into the release 1.0 database and finished the change with its own views. It
ran both sign-off configurations side by side (7 cores each), the own checks
on both layouts, both hand-off read-backs and every check's bad inputs, and
exited 0 after 4,721 s (78.7 minutes).

Release 1.0 came out as before. Its final DEF has the sha256
``b9e6a481c01307a4a9fb8b54b28a666e3f3f4f539b046dcfd440229bc637c61c``, the
figure that ``runs/release_1_0.rst`` gives, read with ``sha256sum`` on
``build/pnr/final.def`` of this clone, and its configuration gave SIGNOFF
PASS with the ``record`` check within 2% of ``closure_signoff``. The final
DEF of the change has the sha256
``08ef41674c279dbf939a28a8ea1f020039ce4a7a15cf1abf7166d1b905ae30de``, the same
as in ``handshake_signoff``, so the change rebuilds exactly.

No ``../shared`` stood beside the clone for ``make signoff``, so ``lock`` had
nothing to compare there and read N/A. The ``--release`` run below had it.

.. code-block:: text

   SIGNOFF PASS siamang_rbf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siamang_rbf_handshake: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The change's check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 612 changes
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 157 of 52332 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 84 of the die's 416 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 4 (all): inverted clock at pin CLK of u_regs.g_steer[53].u_gate.u_icg
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed

The own checks, each on its layout, and their bad inputs:

.. code-block:: text

   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 43 s (build/pnr/final.v against design.json)
   Equivalence case and_as_or: fails as it must, NOT-EQUIVALENT, 13 points differ
   Equivalence: PASS, EQUIVALENT, 34972 of 34972 compare points, 17003 register pairs, 46 s (build/pnr_handshake/final.v against build/handshake/src/design.json)
   four_state_release_apb_first: fails on its bad input, as it must
   four_state_release_core_first: fails on its bad input, as it must
   handshake_frozen: fails on its bad input, as it must
   Hand-off read-back: PASS   (release 1.0 views)
   Hand-off read-back: PASS   (release 1.1 views)

Fan-out, SLVT share, stage balance, clock tree, latency and scan shift
passed on both layouts, the four-state test of the change passed on its RTL
and its final netlist in each power-up order, and the release 1.0 four-state
test passed on release 1.0.

signoff run --release
---------------------

``signoff run signoff/siamang_rbf_handshake.toml --release`` on the same
clone, after ``make signoff``, with ``../shared`` reachable beside the clone,
gave SIGNOFF PASS in 2,325 s (7 cores), with ``lock`` compared and the same
check lines as above otherwise.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS siamang_rbf_handshake: 30 passed; not applicable: antenna, rebuilt, levels, faults

Before and after
----------------

Both columns come from the two sign-off runs of this clone, in ps where not
stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, SS / FF
     - +48.9 / +285.7
     - +49.0 / +286.2
   * - Setup, shift, SS / FF
     - +924.7 / +960.7
     - +924.8 / +960.8
   * - Hold, func, SS / FF
     - +31.8 / +9.0
     - +31.8 / +9.0
   * - Hold, shift, SS / FF
     - +31.8 / +9.0
     - +31.8 / +9.0
   * - Synthesized cells
     - 50,274
     - 50,389 (the patched copy; the layout keeps release 1.0 cones outside
       the change)
   * - Placed cells
     - 55,055
     - 55,285
   * - Cell area
     - 9,731.1 um2
     - 9,741.2 um2
   * - Wire length
     - 357,765 um
     - 360,257 um
   * - Power, an estimate
     - 54.71 mW
     - 54.52 mW
   * - Hold buffers (``make hold-report``)
     - 671
     - 714 (97 removed with the old cones, 140 added)
   * - Clock skew (sign-off)
     - 31.6
     - 31.7
   * - Cells added, removed, moved, resized (``frozen``)
     - n/a
     - 842, 612, 0, 0
   * - Nets rerouted (``frozen``)
     - n/a
     - 2,172
   * - Ports, pins, pin order, outline, clock tree (``frozen``)
     - n/a
     - 0 changes each

CI
--

``.ci/run`` on a clean clone of 4782dd9 with an empty ``HOME`` passed in
848 s (14.1 minutes), while the ``--release`` run shared the machine. It ran
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of both
configurations side by side (``lock`` compared, 3 of 3 and 2 of 2 items),
the flow through placement with its checks, every own check's bad input,
the equivalence of the placed netlist and the early sign-off.

What the runs left out
----------------------

- ``lock`` read N/A in ``make signoff`` for want of ``../shared`` next to
  the clone; the ``--release`` run and CI compared it.
- ``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and the kit
  has no antenna rules.
- DRC ran on 84 of 416 windows in each configuration, and the SRAMs are
  black boxes in DRC and LVS. LVS traces metal to the cells' pins and
  extracts no device.
- The sign-off's RTL comparison left 160 points (release 1.0) and 157 points
  (release 1.1) on random cycles. The own register-by-register proof closed
  every point on both.
- SRAM timing, power and IR drop are estimates on typical-only views and
  stated power.
- The testbench of the ``--release`` run and of ``make signoff`` is the
  patch of commit df774f4, with the short core resets; ``handshake_signoff``
  recorded its figures with the patch of d2b00bf, and the ``record`` check
  held them within 2%.
