Hand-off read-back
==================

``make handoff-readback`` read each hand-off view of the layout of
``closure_signoff`` with the open tools, as the chip's team would read it,
and wrote ``build/handoff_readback/summary.txt``. Every step passed. The
first read-back of these views failed in shift mode, which led to a change of
the shift view.

What was read
-------------

- The netlist's 294 port bits, against the functional SDC and the sign-off
  configuration (2 clocks, 2 asynchronous resets timed by their bound only,
  268 timed, 20 unread, 2 constant).
- The abstract LEF in OpenROAD with the kit's technology LEF: 254.880 x
  158.760 um, 294 signal pins on M4 and M5 and the two supply pins on M9 (12
  shapes each), no obstruction over the notch from (127.440, 79.380), and
  every netlist port matched.
- The GDS in KLayout: top cell, box equal to the abstract's SIZE, 296 pin
  labels, and the two SRAM cells empty (8 and 1 placements), which the chip
  must fill.
- Each Liberty view (SS, TT, FF) in OpenSTA, linked into a host module: 294
  pins, 204 clock-to-output, 168 setup and 166 hold arcs, and a sample of
  arcs. At SS, ``clk`` to ``psum_out_data[0]`` takes 360.5 ps and
  ``psum_in_data[0]`` needs 43.6 ps of setup and 55.8 ps of hold.
- The routed netlist in OpenROAD with the platform's cell views, the hand-off
  SPEF and each mode's hand-off SDC, at SS with the slow SPEF and at FF with
  the fast one.

.. code-block:: text

   Mode   Scene  Setup (ps)   Hold (ps)  Step
   func   fast       +284.9        +9.9  passed
   func   slow        +43.1       +32.0  passed
   shift  fast       +960.6        +9.9  passed
   shift  slow       +924.6       +32.0  passed

.. list-table::
   :header-rows: 1

   * - Worst slack
     - Sign-off (``closure_signoff``)
     - Read-back
   * - Setup, func, SS
     - +48.9 ps
     - +43.1 ps
   * - Hold, FF
     - +9.0 ps
     - +9.9 ps

The sign-off extracts its own parasitics from the DEF, and the read-back uses
the flow's SPEF, which accounts for the few picoseconds between the two.

The shift view
--------------

The first read-back failed in shift mode: 16,945 endpoints were unconstrained
and the reference pin of the port delays had no rising arrival. The shift SDC
held ``scan_en`` at 1, which reaches the test enable of every clock gate, and
OpenSTA then drops the rising arc of the kit's clock gate, so every gated
register saw only the falling edge. ``flow/views.tcl`` now writes the shift
view with the scan flops' ``SE`` pins held at 1 in place of the port, and
gives ``scan_en`` the tester's budget of 4 ns like the other inputs. A second
read-back then left 261 endpoints unconstrained (``scan_en`` and the gates'
test enables), which the input delay closed. The sign-off times shift mode
from ``constraints/shift.sdc`` as before.

Bad inputs
----------

``make handoff-readback-cases`` ran each step on a bad input from
``tests/cases/`` and each failed with its fault:

.. code-block:: text

   LEF: FAULT port psum_in_valid of the netlist has no pin in the abstract
   GDS: FAULT the box differs from the abstract's SIZE 250.560 x 156.600 um
   Liberty: arc_missing: FAULT line_start (input, timed) has no hold arc
   Error: 164 tests/cases/siamang_rbf_truncated.lib line 38, syntax error
   [ERROR STA-0130] pin  not found.   (after: pin 'u_sequencer.no_such_register$_DFF_P_/CLK' not found)

What was not read
-----------------

- The GDS is read for its top cell, box, empty cells and pin labels only; no
  DRC, LVS or timing reads it here.
- The SRAM Liberty views are typical only and serve both scenes, so every
  slack through an SRAM, in the netlist timing and in the block's Liberty
  views, is an estimate. The block's Liberty views say so in
  ``doc/integration.rst``.
- The slow and fast SPEF are the same file (one set of RC rules).
- The kit's FF Liberty has arcs for the XOR2, XNOR2 and HAxp5 cells that its
  SS cells lack, and OpenROAD drops them (STA-1111), so those cells are not
  timed in full at the fast scene.
- The TT view is read for pins and arcs, but the netlist is not timed at TT,
  since the hand-off has no typical parasitics.
- The Liberty arcs are sampled, not compared path by path with the netlist.
