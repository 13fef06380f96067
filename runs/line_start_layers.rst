Routing layers of the line-start change
=======================================

The line-start change routes six nets again on the routed spare-cell base,
and a metal-only change costs what its masks cost. The stage's layer range is
now a make setting, ``LS_LAYERS`` in ``scripts/line_start.mk`` (default
``M2-M7``, the released range). The stage reads it as ``LINE_START_LAYERS``
and it is kept in the stage's stamp. It sets the signal range of
``set_routing_layers`` in the scratch session and the detailed router's bottom
and top layers. The clock range and the closing check-only pass keep the
design's whole signal range. The setting is a make variable because both
settings files are inputs of every stage of the base, so an edit there would
rebuild the base.

Released range
--------------

After the edit, ``make ROUTER_THREADS=8 build/pnr_line_start/6_eco.odb`` ran
the stage again (32 s), and the flow's ``finish`` rule on the change's folder
wrote the final files again. These two targets were run directly, so that
the base's own rules were not run. Apart from the new line that names the
range, every ``ECO:`` line of the log equals those of the release build given
in the record of the change (Line-start change in metal on the spare-cell
base, Timing), and the masks that differ are still M2 to M5 and V1 to V4:

.. code-block:: text

   $ make check-release-defs
   sha256sum --check --strict signoff/release_defs.sha256
   build/pnr/final.def: OK
   build/pnr_handshake/final.def: OK
   build/pnr_1100mhz/final.def: OK
   build/pnr_lowpower/final.def: OK
   build/pnr_spares/final.def: OK
   build/pnr_line_start/final.def: OK
   $ sha256sum build/pnr_line_start/final.def
   61e32dca9cc3b7c57f93fbd02f0b9c90eb228d26aebf004d68e216234fff4126  build/pnr_line_start/final.def
   $ make line-start-masks
   Masks: 8 of 43 layers differ

Trials
------

Each range was tried once, with ``ROUTER_THREADS=4``, the two side by side,
each in a folder of its own, through the stage, the finishing and the mask
list against the base. For M2 to M4 (M2 to M3 likewise, with
``build/scratch_line_start_m3`` and ``LS_LAYERS=M2-M3``):

.. code-block:: text

   make ROUTER_THREADS=4 LS_PNR=build/scratch_line_start_m4 LS_LAYERS=M2-M4 build/scratch_line_start_m4/6_eco.odb
   make ROUTER_THREADS=4 PNR_DIR=build/scratch_line_start_m4 LAYOUT_SETTINGS=flow/spare_base.tcl \
     FLOORPLAN_PINS=flow/release_pins.txt PIN_REFERENCE=flow/release_pins.txt \
     -o build/scratch_line_start_m4/6_eco.odb finish
   make LS_PNR=build/scratch_line_start_m4 line-start-masks

M2 to M3 stopped in global routing, before a wire was drawn:

.. code-block:: text

   ECO: changed nets routed on M2 to M3
   [ERROR GRT-0029] Pin u_aperture.u_window_ram.u_ram/rd_out[24] does not have geometries below the max routing layer (M3).
   Error: line_start.tcl, 122 GRT-0029

That pin is on ``_016770_``, an unused read-data output of the window memory
with one pin and no wire. The scratch session holds only nets with wires as
special wiring, so this net stays an ordinary net, and global routing checks
its pin, which the SRAM has only on M4. None of the six changed nets reaches
an SRAM pin, so the range failed on the stage and not on the change. A trial
at M3 needs the stage to hold the nets without wires too, which was not
tried. The folder has no layout and no mask list.

M2 to M4 routed clean and kept V4 and M5 as the base's:

.. code-block:: text

   ECO: changed nets routed on M2 to M4
       Completing 100% with 0 violations.
   ECO: 0 routing violations, 0 wiring faults, 0 antenna violations
   ECO: line_start to start_seen after: SS setup 138.7 ps, hold 125.3 ps; FF setup 281.5 ps, hold 50.6 ps
   Masks: 6 of 43 layers differ

Slacks are the stage's, in ps, from the base's SPEF for held nets and
extraction for the six changed ones. Violations are those of the router on
the six nets and of the check-only pass over the whole design.

.. list-table::
   :header-rows: 1

   * - Range
     - Violations
     - Check-only pass
     - ``line_start`` to ``start_seen``: setup SS, hold SS, setup FF, hold FF
     - ``line_start`` to the new flop: setup SS, hold FF
     - Wire on M2, M3, M4, M5 (um)
     - Masks that differ
   * - M2 to M7 (released)
     - 0
     - 0
     - +133.5, +129.4, +279.5, +52.5
     - +212.6, +19.8
     - 11, 22, 15, 0 (one M5 jog)
     - M2, M3, M4, M5, V1, V2, V3, V4 (8)
   * - M2 to M4
     - 0
     - 0
     - +138.7, +125.3, +281.5, +50.6
     - +216.6, +18.4
     - 16, 22, 9, 0
     - M2, M3, M4, V1, V2, V3 (6)
   * - M2 to M3
     - not routed (GRT-0029)
     - not run
     - n/a
     - n/a
     - n/a
     - n/a

The design's worst slacks are the same in both routed ranges (setup +58.3 ps
at SS, hold +7.7 ps at FF after finishing). Both runs report the one
violation among cells that the base already has (DRT-9916, Lef58EolKeepOut on
M2), which the router does not count. In the released range the whole change
used M5 only for a jog of 0.1 um between two M4 tracks on
``line_start_first``, with its two V4 cuts. At M2 to M4 that jog is made on M3
through two V3 cuts, and the ``line_start`` setup at SS moved by +5.2 ps and
the hold at FF by -1.9 ps.

The next metal change on this base should be given M2 to M4. It is the
lowest range that routed here, it altered six masks instead of eight, and the
slacks moved by under 6 ps. A change that reaches a port (pins on M4 and M5)
or an SRAM pin (M4) needs M4 in any case. If a change does not route at M2 to
M4, the range is widened one layer at a time.

Spacing to clock wires
----------------------

``make line-start-clock-spacing`` runs ``scripts/clock_spacing.py`` on the
change's final DEF and the technology LEF, with the six changed nets that the
stage lists, and writes ``build/pnr_line_start/reports/clock_spacing.txt``.
Clock nets are found by walking from ``clk`` and ``apb_clk`` through buffers,
inverters and clock gates (input to output). The walk finds 1,685 nets, and
every net marked ``USE CLOCK`` (1,676) is among them. The other nine are the
nets from each SRAM's wrapper gate to its clock buffer, which the flow makes
after the tree and which are marked ``USE SIGNAL``, so the marks alone would
miss them. The script fails when a marked net is not reached. The tree's
rule is ``CTS_NDR_0`` in the DEF's ``NONDEFAULTRULES`` (spacing 0.036 um on
M2 and M3, 0.048 um on M4 and M5), carried by 21 upper tree nets. It is the
tree builder's default, since the flow's clock tree stage sets no rule.

.. code-block:: text

   Clock spacing: M2  0.090  0.018  0.036  spare_9_tie_low   clknet_leaf_139_clk (55.521, 17.451)
   Clock spacing: M3  0.018  0.018  0.036  line_start_first  clknet_leaf_119_clk (54.207, 8.966)
   Clock spacing: M4  0.120  0.024  0.048  line_start_first  clknet_leaf_120_clk (44.796, 8.772)
   Clock spacing: smallest 0.018 um on M3, line_start_first to clknet_leaf_119_clk at (54.207, 8.966); LEF minimum 0.018 um met; double spacing of CTS_NDR_0 (0.036 um) not met
   Clock spacing: nearest net with CTS_NDR_0 7.623 um on M2, spare_9_tie_high to clknet_0_apb_clk at (60.115, 15.219); its 0.036 um met
   PASS

The smallest figure is 0.018 um, on M3: ``line_start_first`` (x = 54.189 um)
and the leaf net ``clknet_leaf_119_clk`` (x = 54.225 um) lie on adjacent
tracks for about 4.9 um. That meets the LEF's minimum exactly and is half the
tree's double spacing, but the leaf net carries no rule in the DEF. The
nearest net that carries the rule is 7.6 um away. A figure below the LEF's
minimum, a real DRC, fails the check, and the double spacing is only
reported. The M2 to M4 trial gives the same figures, since its M3 wire of
``line_start_first`` is the same. The check's bad input
(``tests/cases/clock_spacing_near.def``, ``make
line-start-clock-spacing-cases``) has a changed net 27 nm from a clock wire
against a required 36 nm, and a clock port that the DEF lacks; the check fails
on both. Both cases run in CI, and the check joins the change's own checks.

Not checked
-----------

- The sign-off was not run on the M2 to M4 layout, so only the router, the
  stage's check-only pass and its wiring and antenna checks speak for it.
- M2 to M3 was not routed (see above).
- The change's hand-off views were not written again after the finishing ran
  again. Its SPEFs and netlist equal the hand-off copies, and make will see
  the views as older than the finishing outputs.
- The spacing check measures routing shapes and via pads only, not cell pin
  shapes, and holds pairs to the LEF's spacing and spacing table, not to its
  end-of-line and corner rules.
