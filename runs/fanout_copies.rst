Register fan-out copies
=======================

The own fan-out check on the first routed netlist failed: 133 core registers
drove more than 24 sinks, counted through buffers and inverters.

.. code-block:: text

   Fanout:    416  SDFHx1_ASAP7_75t_R       u_aperture.read_valid$_SDFF_PP0_
   Fanout:    181  SDFHx1_ASAP7_75t_R       u_ingress.spare_valid$_SDFF_PP0_
   Fanout:     87  SDFHx2_ASAP7_75t_R       g_lane\[3\].u_lane.select_first_line$_SDFF_PP0_
   Fanout: worst 416 sinks, limit 24, 133 registers over it

The worst were enables and selects that fan out across a whole register
group: the weight staging enable of the weight engine, the skid buffer's
spare-entry select, the focus load of each lane, the beam select of the
aperture engine and the focus channel select. We duplicated the registers
from the list of the placed netlist (copies loaded from the same logic, each
serving one group), moved the widest enables into clock gates (10 more, each
with ``scan_en`` on its test enable) and split one-hot selects by group. The
RTL change is commit 8ed5de8. It also holds the error bit of an APB answer
that is already on its way back across a core reset, which the bench run
``core_reset`` had found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core registers over 24 sinks (placed)
     - 133 (worst 416)
     - 0 (worst 24)
   * - synthesized cells
     - 49,772
     - 50,283
   * - registers
     - 15,821
     - 16,745
   * - placed WNS at SS
     - +2.5 ps
     - +28.5 ps
   * - bench runs passing
     - 11 of 12
     - 12 of 12

The equivalence checker proved the new synthesized netlist equal to the new
RTL. Old and new RTL were not proved equal to each other; the bench gave the
same figures and summaries on both. The margin is thin: 24 registers sit at
22 to 24 sinks, and a later synthesis could move one of them over.
