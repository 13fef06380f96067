Handshake change on the release 1.0 layout
==========================================

Release 1.1 changes the register handshake (``doc/specification.rst``,
Changes in release 1.1) and is made as a layout change on the routed
database of release 1.0. The RTL stays frozen. ``eco/handshake/rtl.patch``
goes onto a copy under ``build/handshake/src``, the copy is synthesized with
the release's synthesis script, and the ECO stage of the flow copies the new
logic into ``build/pnr/7_final.odb`` (``make handshake``, results in
``build/pnr_handshake/``). The figures below come from the sign-off run
``handshake_signoff`` (``signoff run signoff/siamang_rbf_handshake.toml
--record``, SIGNOFF PASS, on commit d2b00bf), unless a line names another
run.

Changed registers
-----------------

``scripts/eco_cones.py`` pairs the registers of the two syntheses by their
RTL names, and the clock gates and memories by instance name. It evaluates
both netlists on the same 256 random values of every register, memory output
and input port, and takes an end point as changed where any value differs.
Of 17,124 end points, 309 changed, all in the handshake and its capture:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Why
   * - ``u_apb.request_toggle``, ``waiting``, ``apb_pready``, ``apb_pslverr``
     - 4
     - four-phase start and finish, request cleared by the APB reset
   * - ``u_apb.request_write``, ``request_address``, ``request_data``
     - 29
     - captured at the new start
   * - ``u_apb.apb_prdata``
     - 32
     - loaded at the new finish
   * - ``u_regs.acknowledge_toggle``, ``response_error``, ``response_data``
     - 34
     - acknowledge as a level, answer set as it rises
   * - ``u_regs.busy``, ``decode_step``, ``collect_step``
     - 3
     - wanted access, start after the steps, collect step without reset
   * - ``u_regs`` capture words (``address_copy``, ``write_copy``,
       ``misc_data``, ``focus_data``, ``steer_data``, ``window_index``,
       ``window_write``, ``window_write_data``)
     - 206
     - captured at the new start
   * - ``u_aperture.window_done``
     - 1
     - no reset

No register was added or removed, and no clock gate or memory pin changed.

Copy and repair
---------------

The fan-in cones of the 309 end points in the new netlist hold 696 cells up
to registers, memory outputs and ports. The cones of the same end points in
the release netlist held 690 cells. The ECO stage (``flow/eco.tcl`` with
``flow/eco_patch.tcl``) reads the release database, adds the 696 cells with
the prefix ``handshake_``, moves the 309 register inputs onto them, removes
the 612 old cells that then drive nothing (78 of the 690 also feed unchanged
logic and stay), and starts each new cell at the weighted mean of the nets
it connects to. Every other cell is held: it keeps its master
(``dont_touch``) and its place (``FIRM`` during legalization). The repair on
extracted wires then added 140 hold buffers and 6 slew buffers. The 612
removed cells held 97 hold buffers of the release, so the new cones need
about as much hold padding as the old ones had. The stage lists each change
in ``reports/6_eco_changes.rpt``.

.. code-block:: text

   ECO patch: 696 cells added, 309 end points moved to new cones, 612 cells removed
   ECO: 1 changes from the list, 1454 cells changed in all, 692 nets routed again
   ECO: setup 43.0 to 43.0 ps, hold 9.9 to 9.9 ps, slew or capacitance violations 0 to 0

The router destroyed the wires of 692 nets and routed them again
incrementally, with no marker and no antenna violation. The sign-off's
``frozen`` check counts 2,172 nets whose wires differ, because detailed
routing also moves neighbouring wires.

Start places
------------

The first run (``hs_try1``, commit 7fb5da4) started each new cell at the
mean of all the pins it connects to. A capture mux then sat near the middle
of the 250 pins of the start net rather than beside its register, and the
new nets held 43,873 um of wire against 5,316 um in the nets they replaced.
The total rose from 357,765 to 406,784 um (14%), while slack barely moved
(setup +48.4 ps). Weighting each net by the inverse of its size (full weight
up to four pins) put the muxes beside their registers: the new nets now hold
6,532 um and the total is 360,257 um (0.7% over the release). With shorter
wires the hold padding that the old cones carried came back (140 hold buffers
against none in ``hs_try1``).

Bounds
------

The configuration ``signoff/siamang_rbf_handshake.toml`` freezes ports, pin
shapes, pin order, outline, the clock tree and the placement against the
release's final DEF, with the 612 removed cells listed under ``except``
(``scripts/handshake_frozen.py`` writes the list from the change report, and
``make handshake-frozen-check`` fails when they differ). Its goals follow
from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
     - ``handshake_signoff``
   * - ``cells_added``
     - at most 863
     - 696 cone cells, the 97 hold buffers that the old cones held, and 10%
       of the cone cells for other repairs
     - 842
   * - ``cells_removed``
     - at most 690
     - the cells of the old cones
     - 612
   * - ``cells_moved``, ``cells_resized``
     - 0
     - every kept cell is held
     - 0, 0
   * - ``nets_rerouted``
     - at most 3,000
     - the new cells' nets and about three times as many neighbours
     - 2,172

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``closure_signoff``)
     - Change (``handshake_signoff``)
   * - Setup, SS func
     - +48.9 ps
     - +49.0 ps
   * - Hold, FF func and shift
     - +9.0 ps
     - +9.0 ps
   * - Setup, SS shift
     - +924.7 ps
     - +924.8 ps
   * - Placed cells
     - 55,055
     - 55,285
   * - Cell area
     - 9,731.1 um2
     - 9,741.2 um2
   * - Wire length
     - 357,765 um
     - 360,257 um
   * - Power
     - 54.71 mW
     - 54.52 mW
   * - Clock skew at the registers (sign-off)
     - 31.6 ps
     - 31.7 ps
   * - Clock skew and lane stage spread (own checks)
     - 31.1 ps, 123.0 ps
     - 31.0 ps, 123.0 ps

``hs_try1`` passed every check of the sign-off but ``record``, which had no
figures for the new configuration yet. ``handshake_signoff`` passed every
check and wrote the configuration's figures to ``runs/signoff.csv``. Its
testbench was the patch of commit d2b00bf; the later patch adds the short
core resets of the ``core_reset`` run, which the release run checks
(``runs/release_1_1.rst``).

Not done
--------

- The cones are copied whole. Logic that the old and new cones share in
  function but not in structure is not reused, so the change removes and adds
  more cells than the RTL difference needs.
- Random values find changed end points, and the equivalence checks then
  prove the result: the sign-off's ``equiv`` against the new synthesis and
  ``make check-equivalence-handshake`` register by register against the
  patched RTL. An end point missed by the random values would fail there.
