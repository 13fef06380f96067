Siamang-RBF integration notes
=============================

Four slices form the receive beamformer of a 128-element probe. Slice ``k``
(0 to 3) takes elements ``32k`` to ``32k + 31``, and its ``psum_out`` feeds
the ``psum_in`` of slice ``k + 1``. The last slice's ``psum_out`` carries the
four beam sums of every sample time to the imaging pipeline. Each slice is a
flat ASAP7 block of 254.88 x 158.76 um with the north-east quarter left free
for the front-end deserializer, and the compact derivative is a rectangle of
its own (`The compact derivative`_). These notes give what the chip must
provide and what it can rely on beyond what the hand-off views state.

Figures that depend on the layout are collected in `Figures of the present
layout`_ at the end, each with the run or report that gave it. The other
sections refer to that table, so a new layout changes only the table.

Cascade
-------

Hook-up
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - ``CONTROL.HEAD``
     - 1
     - 0
     - 0
     - 0
   * - ``CONTROL.OFFSET``
     - 0
     - 2
     - 4
     - 6
   * - ``ELEMENT_BASE``
     - 0
     - 32
     - 64
     - 96

- ``psum_out_valid``, ``psum_out_data`` and ``psum_out_beam`` of slice ``k``
  connect to ``psum_in_valid``, ``psum_in_data`` and ``psum_in_beam`` of
  slice ``k + 1``, with no register between them.
- Slice 0 ignores its ``psum_in`` because ``CONTROL.HEAD`` is set, so its
  inputs can be tied low.
- All four slices share ``clk`` and ``line_start``, and ``line_start`` must
  reach every slice in the same cycle.
- ``COMMON_DELAY``, ``APERTURE_MIN``, ``APERTURE_GROWTH``, ``ORIGIN`` and the
  window must be the same in every slice, since the depth count and the
  aperture are global quantities. ``FOCUS_START`` and ``STEER`` belong to the
  elements of each slice.
- ``psum_out_beam[2]`` is always 0, and ``apb_penable``, ``apb_pwdata[31:16]``
  and ``s_axis_tdata[63:61]`` are not read. Their pins exist and can be tied.

Fixed latencies
~~~~~~~~~~~~~~~

The partial sum takes 2 cycles from ``psum_in`` to ``psum_out`` (the
specification allows 4), and a beam's sum reaches ``psum_out`` 9 cycles after
the beam's last bank read and 12 after its first (the specification allows
13). Both are fixed. A slice never waits for its upstream sum, and a missing
or mistagged one is replaced by the slice's own sum.

With ``t`` the cycle in which ``line_start`` is high at the pins, slice ``k``
sends the sum of beam ``b`` of frame ``n`` in cycle::

    t + 2k + 25n + 4b + 22

and the last slice in cycle ``t + 28 + 25n + 4b``. Slice ``k + 1`` expects
its upstream sum in the same cycle in which slice ``k`` sends it, so the link
between two slices is a path of one cycle at 1.0 GHz. The time left for its
wire is in the figures table, and the section on `Port budgets`_ derives it.

Committing per-line parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Per-line parameters go into the shadow set of each slice, and writing 1 to
``COMMIT.PENDING`` makes the next ``line_start`` copy it to the active set.
To switch all four slices at the same line start, software must:

- Write the shadow sets and ``COMMIT`` of every slice after cycle ``t + 16``
  of the present line, by which slice 3 (offset 6) has started the line's
  schedule (cycle ``t + 10 + O`` of a slice with offset ``O``).
- Have every one of those APB writes completed before the next
  ``line_start``.

A write that completes after a line start but began before cycle ``t + 16`` of
that line may or may not reach it. ``COMMIT.PENDING`` reads 0 once the copy
has happened. A slice whose commit was not armed keeps its old set for the
whole line, and its part of every beam sum then follows the old parameters.

Line start and stream
---------------------

- ``line_start`` is synchronous to ``clk`` and high at the transmit. Releases
  up to 1.3 and the spare-cell base take every high cycle as a line start, so for
  them it must be a one-cycle strobe. The line-start change takes a pulse of
  any length as one line start, in its first high cycle (`Release 1.4`_).
- Successive line starts must be a whole number of 25-cycle frames apart, as
  the transmit is locked to the 40 MHz sample clock. With the line-start
  change this holds for the first high cycle of each pulse against the
  previous pulse's first high cycle. An off-grid line start re-phases the
  grid, cuts the current frame and sets ``STATUS.OFF_GRID``. A pulse whose
  first cycle has slipped, for example by one cycle through a synchronizer
  from another clock, is off-grid as specified.
- The deserializer restarts every channel's beat grid at the transmit and
  sets TDATA bit 60 on the first beat of each channel in the line. That beat
  carries the line-relative samples 0 to 4.
- Beat ``b`` of a channel carries samples ``4b`` to ``4b + 4``. It must not
  be offered before frame ``4b + 4`` of the line, when its last sample has
  been taken, and it should be offered within five frames after that, so
  that the fixed latency of 16 samples covers it.
- On average the stream must carry one beat per bank and frame (32 beats per
  100 cycles). The skid buffer and the five-beat queues absorb a round of all
  32 channels in any order. A burst that fills a queue stalls the stream
  through ``s_axis_tready``.
- A marked beat must arrive at least 35 cycles after the ``line_start`` of its
  line. The first beat is complete only four sample times (100 cycles) after
  the transmit, so a deserializer that keeps the rule above meets this one.

Power-up and resets
-------------------

Both resets are asynchronous at the pins. Each passes a two-flop synchronizer
and one more flop into its own domain, and the logic resets synchronously.

At power-up:

1. Start ``clk`` and ``apb_clk`` while ``rst_n`` and ``apb_rst_n`` are low.
2. Release ``apb_rst_n`` no sooner than the minimum length of an APB reset,
   and ``rst_n`` no sooner than the power-up rule allows. The specification
   (Resets) gives both in ``apb_clk`` cycles. The order in which the two
   rise after that is free.
3. Write ``CONTROL``, ``ELEMENT_BASE``, the shadow set and the window, then
   ``COMMIT``, and only then give the first ``line_start``.

The power-up rule keeps the core in reset until the request of the register
handshake, cleared by the APB reset, has reached it, so every handshake flop
is known when the first access starts, in silicon and in a four-state
simulation of the chip. The minimum length holds for every APB reset, not
only the one at power-up. A reset controller that can give ``apb_rst_n`` a
shorter pulse, for example from a glitch, must stretch it. After power-up
the parameter sets and the window are undefined until written and committed.
After every scan test both resets must be applied as at power-up before
functional use, since the handshake flops of both domains hold scan data.

A core reset alone (``rst_n`` low):

- It clears the queues, the line state, every inside-aperture bit, the
  status bits, ``COMMIT``, ``CONTROL`` and ``ELEMENT_BASE``.
- It keeps the shadow and active parameter sets and the window.
- It holds ``s_axis_tready`` and ``psum_out_valid`` low and ignores
  ``psum_in`` from the cycle in which the reset reaches the logic.
- It answers an APB access that reaches the core during the reset with
  ``apb_pslverr`` and no other effect. An access that the reset meets in
  flight completes with its own answer if it had already made its effect,
  and with ``apb_pslverr`` and no effect otherwise (interface notes, Resets
  during an access).

After it the slice drops each channel's beats until that channel's marked
beat and sends nothing until the next ``line_start``. Until then the slices
after it send their own sums and set ``STATUS.CASCADE_MISS``. Because
``CONTROL`` is cleared, the slice runs as a middle slice at offset 0 until
software writes ``CONTROL`` and ``ELEMENT_BASE`` again, which must happen
before the next line start.

An APB reset alone (``apb_rst_n`` low) holds ``apb_pready`` low and resets
the slave. The data path keeps running. An access in flight is not answered,
and whether it took effect is free, so software must start it again after
the reset. The next access, even one that starts in the first ``apb_clk``
cycle after the reset, gets its own answer.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - 1.0 GHz
     - 100 MHz from the tester
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, in phase with ``clk``

Each clock has its own tree from its pin. The Liberty views carry the tree
as a minimum and maximum clock tree path from the clock pin to the internal
registers. Timed with propagated clocks, the views count every arc from the
clock pin, with the tree included. Timed with ideal clocks, sta takes the
tree off, so the arcs then refer to the internal registers. To line the
block's registers up with the chip's, the chip's tree should reach the
block's ``clk`` pin earlier than its own registers by about the block's
insertion delay (see the figures table).

Between ``clk`` and ``apb_clk`` every path is bounded to 1000 ps and has no
hold check. The register handshake needs no phase relation between the two
clocks in functional mode, and none is checked.

Port budgets
~~~~~~~~~~~~

The budgets are external delays in ps, taken from ``constraints/func.sdc``
and ``constraints/shift.sdc``. The minimum is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Shift mode
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tdest``
     - ``clk``
     - 500
     -
     - 4000
   * - ``s_axis_tready``
     - ``clk``
     -
     - 500
     - 4000
   * - ``psum_in_*``
     - ``clk``
     - 400
     -
     - 4000
   * - ``psum_out_*``
     - ``clk``
     -
     - 400
     - 4000
   * - ``line_start``
     - ``clk``
     - 550
     -
     - 4000
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 4000
     -
     - 4000
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 4000
     - 4000
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500
     - 500
     - 4000
   * - ``rst_n``, ``apb_rst_n``
     - none
     - at most 1000 ps from the pin to the first synchronizer stage
     -
     - same

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, and has
no budget in functional mode. The hand-off shift SDC gives it the 4000 ps of
the other tester inputs (see `Test`_).

Each budget is measured from the mean clock arrival of the built tree, as
the sign-off's helper ``at_mean_arrival`` gives it, and not from the clock
pin. The hand-off SDC writes that as a number with ``-reference_pin``. Every
``clk`` port delay refers to the clock pin of one register whose arrival is
nearest the mean, and every ``apb_clk`` port delay to another. An input delay
of 500 ps therefore means that the data reaches the pin 500 ps after the clock
edge reaches the reference register, that is 500 ps plus the reference
arrival after the edge at the block's ``clk`` pin. The reference pins and
their arrival at SS and FF are in the figures table. The pin names change
with every layout, and the hand-off SDC is written again with them.

For the cascade link, the worst setup slack of ``psum_out`` at SS
(``S_out``) fixes the latest arrival at the output pins as
``1000 - 30 - 400 - S_out`` ps after the reference arrival, and the worst
setup slack of ``psum_in`` (``S_in``) fixes the latest arrival that the next
slice accepts as ``400 + S_in`` ps after its reference arrival. The wire
between the slices and the skew between their reference arrivals must then
fit in ``S_out + S_in - 170`` ps at SS. At FF the worst hold slacks give a
margin of ``H_out + H_in`` ps against that skew. Both sums are in the figures
table.

Besides the port delays, the hand-off SDC holds the block's own analysis
settings: 30 ps setup and 10 ps hold uncertainty, a 5% early and late derate
on every cell and net, a 10% derate on the SRAMs, the ``BUFx4_ASAP7_75t_R``
driving cell and 3 fF loads on the ports, ``scan_en`` held by case analysis,
the bound between the clocks and the bound on the reset pins. They serve a
flat timing run of the block's netlist. Chip timing with the Liberty views
uses the chip's own constraints instead.

Physical
--------

Outline and abstract
~~~~~~~~~~~~~~~~~~~~

The die is the box from (0, 0) to (254.88, 158.76) um. The notch is the
quarter from (127.44, 79.38) to the north-east corner, and the block is the L
that remains. The kit's technology LEF has no OVERLAP layer, so the
abstract's SIZE covers the whole box. The L is drawn by obstructions clipped
to it.

.. list-table::
   :header-rows: 1

   * - Layers
     - Over the L
     - Over the notch
   * - M1 to M7, and the threshold-voltage implant layers
     - blocked, except a gap from each stream pin to the notch edge
     - free
   * - M8
     - the block's own straps only
     - free
   * - M9
     - the block's supply pins only
     - free

No obstruction of any layer lies over the notch, so the chip places the
deserializer there and routes it on every layer. The stream pins sit just
inside the notch edges, and each has a gap in its layer's obstruction out to
the edge, through which the chip's wire reaches it.

Over the L the chip may run its power on M8 between the block's straps and on
M9 onto the block's supply pins. Signals of the block stay on M1 to M7. The
abstract leaves M8 and M9 open to the chip's router, but the block's
parasitics and timing include no chip wire over it, so we expect only the
chip's power there.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 supply pins (vertical, 1.6 um wide)
     - M8 straps (horizontal, 1.6 um wide)
   * - ``VDD``
     - 12, centred at x = 14.0 + 21.6 i um (i = 0 to 11)
     - 7, centred at y = 8.6 + 21.6 j um (j = 0 to 6)
   * - ``VSS``
     - 12, centred at x = 10.8 + 21.6 i um (i = 0 to 11)
     - 8, centred at y = 5.4 + 21.6 j um (j = 0 to 7)

The six pairs of M9 pins west of the notch run from y = 1.071 to 157.689 um.
The six east of it stop at y = 78.38 um, 1 um short of the notch. The M8
straps below the notch run from x = 4.0 to 253.0 um, and those above y = 79.38
um end at x = 124.5 um. These shapes follow from the grid in ``flow/pdn.tcl``
(M8 and M9 straps 1.6 um wide at a 21.6 um pitch) and were read from the
abstract. The static IR-drop limit of the specification (3% per rail) covers
the block's own grid with ideal supplies at these M9 pins, so the chip's drop
to them adds to the block's and must be budgeted on top.

The GDS holds the nine SRAM instances (``fakeram_256x64`` eight times,
``fakeram7_64x28`` once) as empty cells, because the platform has no SRAM
layout. The chip's GDS merge must supply their layout. Every pin of the
abstract has a text label in the GDS.

Pins
~~~~

Positions are pin centres in um along the edge, from the abstract. The stream
pins are placed on tracks by the floorplan and no later stage moves them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``psum_in_valid``, ``psum_in_beam[2:0]``
     - west
     - M4
     - y = 57.8 to 58.9
   * - ``psum_in_data[31:0]``
     - west
     - M4
     - y = 73.6 to 76.6
   * - ``psum_out_beam[2:0]``, ``psum_out_valid``
     - east
     - M4
     - y = 60.0 to 73.3
   * - ``psum_out_data[31:0]``
     - east
     - M4
     - y = 73.6 to 76.6
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdest[4:0]``
     - notch, west side (x = 127.44)
     - M4
     - y = 79.8 to 81.4
   * - ``s_axis_tdata[27:0]``
     - notch, west side (x = 127.44)
     - M4
     - y = 81.7 to 88.9
   * - ``s_axis_tdata[63:28]``
     - notch, south side (y = 79.38)
     - M5
     - x = 127.8 to 134.9
   * - ``line_start``
     - south
     - M5
     - x = 49.5
   * - ``apb_*`` except ``apb_penable`` and ``apb_pwdata``
     - south
     - M5
     - x = 63.2 to 72.2
   * - ``apb_pwdata[31:0]``, ``apb_penable``
     - south
     - M5
     - x = 2.2 to 121.4
   * - ``rst_n``, ``clk``
     - south
     - M5
     - x = 120.6, 123.4
   * - ``scan_en``
     - north
     - M5
     - x = 83.7
   * - ``scan_in[31:0]``
     - north
     - M5
     - x = 2.2 to 125.4
   * - ``scan_out[31:0]``
     - north
     - M5
     - x = 121.1 to 124.8
   * - ``VDD``, ``VSS``
     - over the L
     - M9
     - see above

Test
----

``scan_en`` high selects shift on all 32 chains and opens every clock gate
through its test enable. ``scan_in[i]`` and ``scan_out[i]`` are the ends of
chain ``i``. The chains are balanced to within one flop. Every scan flop of
the kit passes its data on inverted (it has a QN output only), so a chain's
polarity follows the parity of its length and of the inverters on its links.
The tester must expect ``scan_out[i]`` inverted for an inverting chain. The
scan check (``scripts/scan_chains.py``) reports length and polarity for each
chain, and the figures table gives them for the present layout.

Chain 0 starts with the ``apb_clk`` flops and passes into the ``clk`` domain
through the lockup latch ``scan_lockup_0``, which is clocked by ``apb_clk``.
Every other chain holds ``clk`` flops only. The lockup latch needs both clocks
driven in phase, as the shift mode assumes.

In shift mode the tester must meet the 4000 ps budgets of every port, with
0 ps minimum, against the same reference registers as in functional mode:

- Inputs, ``scan_in`` among them, may change from the reference arrival on
  and must be stable no later than 4 ns after it.
- Outputs, ``scan_out`` among them, are valid from 6 ns after the reference
  arrival until the next edge reaches the reference register.

``scan_en`` is a constant in each mode, and no mode times its change. The
tester should therefore change it only while both clocks are stopped.

The hand-off shift SDC holds the scan flops' ``SE`` pins at 1 rather than
the ``scan_en`` port. With the port held at 1, the constant reaches the test
enable of every clock gate, and OpenSTA (3.1.0, and OpenROAD 26Q2) then
drops the rising ``CLK`` to ``GCLK`` arc of the kit's clock gate, which leaves
every gated register unclocked. With the enables held at the flops, the gates
pass the clock as under any enable, and ``scan_en`` reaches their test
enables as a tester input with the 4000 ps budget. The sign-off times shift
mode from ``constraints/shift.sdc``, which holds the port.

Release 1.1
-----------

Release 1.1 is a layout change (ECO) on the routed database of release 1.0.
Since release 1.6 it also carries the reset mend, with which ``psum_out``
sends nothing while the logic is in reset, even after a core reset of one
``clk`` edge (specification, Resets), and so does every later configuration
here. Release 1.0 does not, and its views are not for a chip. The ports, the pins and their order, the outline, the abstract and the power
grid are those of release 1.0, and so are the clock trees and the scan
chains. For the chip it changes:

- Register access, which is now a four-phase handshake (specification,
  Register access). A back-to-back access takes one ``apb_clk`` cycle more
  than an access from idle, and a window access waits for free cycles of
  the weight engine. The interface notes give the access times (Access
  time).
- Reset sequencing, which now follows the power-up rule and the minimum APB
  reset of `Power-up and resets`_.
- The outcome of a reset of one domain during an access (interface notes,
  Resets during an access).

The hand-off views of release 1.1 are written from the ECO database
(``make handshake`` writes them into ``build/handoff_handshake``) and read
back in the same way as those of release 1.0, and `Figures of the present
layout`_ gives their read-back. The abstract LEF is byte for byte that of
release 1.0, and the netlist has the same ports in the same order.

The 1.1 GHz grade
-----------------

The 1.1 GHz grade is the slice of release 1.1 built for a front end at
44 MSPS (specification, The 1.1 GHz grade). Outline, pins and their order,
macro places, power grid and abstract are those of release 1.0 in both
grades, and every latency and frame offset is the same in cycles, so either
grade's views drop into the same floorplan, and the hook-up of `Cascade`_
stands. For the chip it changes:

- Views. The grade's hand-off views come from its own layout, a full
  implementation at 0.909 ns, and not from the release 1.1 database. Its
  netlist, parasitics, Liberty views, SDC and GDS are its own, and so are the
  figures that depend on the layout (reference pins and their arrivals,
  insertion delays, port slacks and the cascade link). `Figures of the
  present layout`_ gives them for release 1.1 and the grade. A chip at
  1.1 GHz takes the grade's views for all four slices.
- Clock. ``clk`` runs at 1.1 GHz (0.909 ns) and the transmit is locked to a
  44 MHz sample clock, with line starts still a whole number of 25-cycle
  frames apart. ``apb_clk`` stays at 100 MHz, asynchronous, 11 ``clk``
  cycles to one of its cycles, and shift mode stays at 100 MHz.
- Port budgets. They keep their time, so the logic behind every ``clk`` port
  has 91 ps less. For the cascade link the latest arrival at the output pins
  becomes ``909 - 30 - 400 - S_out`` ps after the reference arrival, and the
  wire and the skew between the slices must fit in ``S_out + S_in - 79`` ps
  at SS. The same logic loses 91 ps in each of ``S_out`` and ``S_in``, so
  the link has 91 ps less in all. The hold margin ``H_out + H_in`` does not
  depend on the period.
- Stream. The rules of `Line start and stream`_ count frames and cycles and
  keep their counts, so they are shorter in time. A beat is offered within
  five frames (114 ns) of its last sample, a marked beat comes at least 35
  cycles (31.8 ns) after its ``line_start``, and ``L`` is 16 samples
  (364 ns).
- Resets. The power-up rule (``rst_n`` no earlier than 6 ``apb_clk`` cycles
  after ``apb_rst_n`` fell) and the minimum APB reset (5 ``apb_clk``
  cycles) are the same at the 11:1 ratio, as the specification derives for
  the grade. Rules counted in ``clk`` cycles keep their counts.
- History. The banks hold 256 samples per channel, 5.82 us at 44 MSPS
  against 6.4 us at 40 MSPS, and the delay window of 0 to 234.875 samples is
  0 to 5.34 us against 0 to 5.87 us. A pair whose total delay lies between
  5.34 and 5.87 us is masked in the grade. Software that derives the
  per-line parameters from the probe's geometry must use the grade's sample
  time of 22.73 ns. The same geometry then gives about 10% more eighth
  samples in ``FOCUS_START``, ``STEER`` and ``COMMON_DELAY``, and about 9%
  less ``APERTURE_GROWTH`` per frame. The longest line is 16,382 frames,
  372.3 us.
- SRAM power. The grade assumes 1.65 mW a bank and 0.33 mW for the window
  memory, the specification's figures scaled with the access rate.

The low-power derivative
------------------------

The derivative is release 1.1 at 1.0 GHz with gated SRAM and register clocks
(specification, The low-power derivative). Ports, pins, pin order and
outline are release 1.1's, and the sign-off's ``[frozen]`` table checks them
against the release 1.1 final DEF. Macro places and power grid are release
1.0's, and every latency and frame offset is the same in cycles, so the
derivative's views drop into the same floorplan and the hook-up of
`Cascade`_ stands. For the chip it changes:

- Views. The hand-off views come from the derivative's own layout
  (``make lowpower`` writes them into ``build/handoff_lowpower``), not from
  the release 1.1 database. Netlist, parasitics, Liberty views, SDC and GDS
  are its own, and so are the figures that depend on the layout (reference
  pins, insertion delays, port slacks, the cascade link and the scan chains).
  The abstract LEF is byte for byte release 1.1's (``make
  lowpower-abstract``), so the pin list and blockages are the same. The
  views are read back as those of the releases (``make handoff-readback``
  with the derivative's folders), and the derivative's figures are in the
  release record of its present layout (``runs/release_1_7.rst``).
- Power. The targets are at most 35.0 mW a slice against release 1.1's
  54.52 mW, and at most 14.0 mW in the standard cells against 16.81 mW, on
  the sustained four-beam workload. At the targets a chip of four slices
  takes about 78 mW less. Only the standard cells' part of that saving, about
  11 mW for four slices, does not rest on the SRAM views.
- IR drop. The limit stays 3% per rail. The block's drop rests on the stated
  SRAM power (1.5 mW a bank, 0.3 mW for the window memory) as in release
  1.1, and on the derivative's lower standard cell power. Its figure is in
  the release record.
- Scan. ``scan_en`` drives the test enables of every clock gate, the SRAM
  gates and those inferred by synthesis included, through its own tree. The
  port, its budget and the 32 chains are those of `Test`_.

Release 1.4
-----------

Release 1.4 has two configurations. The spare-cell base is the derivative's
source laid out again with clusters of spare cells (specification, Spare
cells), with the function of release 1.3. The line-start change is a
metal-only change on the routed base that takes a held ``line_start`` pulse
as one line start (specification, Line-start pulses). Both layouts keep the
outline, ports, pins and pin order of release 1.1, so their views drop into
release 1.1's floorplan and the hook-up of `Cascade`_ stands. The base's
sign-off holds them in its ``[frozen]`` table against the release 1.1 final
DEF, and the change's sign-off against the base's final DEF, together with
the base layers and the clock tree.

A chip whose transmit sequencer holds ``line_start`` for its pulsers needs
the line-start change. With one-cycle strobes the two configurations behave
alike, and the conditions on ``line_start`` are those of `Line start and
stream`_.

Mask layers of the line-start change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layers that the change alters are listed by layer from the GDS files of
the base and of the change (``make line-start-masks``, an XOR of the two files
layer by layer, in ``build/pnr_line_start/reports/mask_layers.txt``). Eight
masks change, from M2 to M5 with the vias between them. Every other layer of
the two files is the same, the wells, fins, gates, active, the threshold
implants, M1 and the upper metals included.

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes that differ
     - Area that differs (um2)
   * - M2 (20/0)
     - 47
     - 0.182
   * - V1 (21/0)
     - 18
     - 0.006
   * - V2 (25/0)
     - 21
     - 0.007
   * - M3 (30/0)
     - 41
     - 0.319
   * - V3 (35/0)
     - 6
     - 0.003
   * - M4 (40/0)
     - 12
     - 0.079
   * - V4 (45/0)
     - 2
     - 0.001
   * - M5 (50/0)
     - 3
     - 0.179

Routing layers of the next metal change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change stage takes its routing layers as a setting (``make line-start
LS_LAYERS=M2-M7`` is the released value). Routed again on M2 to M4 into a
scratch folder on release 1.5's base, the line-start change routed with no violations, its
``line_start`` slacks stayed within 6 ps of the released layout's, and it
changed six masks (M2 to M4 and V1 to V3) instead of eight
(runs/line_start_layers.rst). The next metal-only change on the spare-cell
base is therefore given M2 to M4, and the range is widened one layer at a
time only if it does not route. A change that reaches a port or an SRAM pin
needs M4 in any case. M2 to M3 cannot be used with the stage as it stands,
since global routing stops on the SRAMs' unused outputs, whose pins lie only
on M4.

The compact derivative
----------------------

The compact derivative (specification, The compact derivative) is the
source of release 1.4's line-start change implemented in full in a
rectangle, for a chip floorplan that puts the four deserializers in a row
north of the cascade. Ports, latencies and frame offsets in cycles are
release 1.1's, so the hook-up of `Cascade`_ stands, and ``line_start`` is
taken as in the line-start change. Outline, pins, abstract and power grid are new, so its
views do not drop into the L floorplan of the releases. Netlist,
parasitics, Liberty views, SDC and GDS come from its own layout (``make
compact`` writes them into ``build/handoff_compact``), and so do the figures
that depend on the layout.

Cascade with other layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A compact slice takes a held ``line_start`` pulse as one line start, in its
first cycle, so which slices it can share a cascade with depends on the
strobe as well as on the latencies.

- With release 1.4's line-start change it can share a cascade under any
  ``line_start`` pulse.
- With the earlier 1.0 GHz layouts (releases 1.0 and 1.1, the low-power
  derivative and the spare-cell base) it can share a cascade only when every
  strobe is one cycle long. Those take each high cycle as a line start. With
  a 3-cycle pulse from ``t`` a release 1.1 slice at position ``p`` restarts
  at ``t + 12 + 2p``, 2 cycles later than for a single strobe, while a
  compact slice at ``p + 1`` restarts at ``t + 12 + 2p`` instead of
  ``t + 14 + 2p``. Every ``psum_in`` then misses its due cycle, and every
  beam falls back to the local sum with ``STATUS.CASCADE_MISS`` set.
- It never shares a cascade with the 1.1 GHz grade. The compact is closed
  at 1.0 GHz only, and every slice of a chip runs on one clock.

Rectangle and abstract
~~~~~~~~~~~~~~~~~~~~~~

The die is the box from (0, 0) to (196.992, 122.040) um, and the abstract's
SIZE is that exact rectangle, with no notch. M1 to M7 and the
threshold-voltage implant layers are blocked over the whole die, and every
pin sits on a die edge. Signals of the block stay on M1 to M7, and M8 and
M9 carry chip power as before. The supply shapes follow from the grid of
release 1.0 laid on the rectangle and were read from the abstract.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 supply pins (vertical, 1.6 um wide, y = 1.071 to 120.969 um)
     - M8 straps (horizontal, 1.6 um wide)
   * - ``VDD``
     - 9, centred at x = 14.0 + 21.6 i um (i = 0 to 8)
     - 6, centred at y = 8.6 + 21.6 j um (j = 0 to 5), x = 5.136 to
       189.280 um
   * - ``VSS``
     - 9, centred at x = 10.8 + 21.6 i um (i = 0 to 8)
     - 6, centred at y = 5.4 + 21.6 j um (j = 0 to 5), x = 4.048 to
       188.192 um

The IR-drop limit (3% per rail) again covers the block's grid with ideal
supplies at these M9 pins, and the chip's drop to them adds to it.

Pins of the compact
~~~~~~~~~~~~~~~~~~~

Positions are pin centres in um along the edge, from the abstract, which
holds every pin where the floorplan placed it. The north pins lie between
the two north bank pairs, the cascade pins at the middle band, and the
south pins west of the clock pin, which sits at the die's centre.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tdest[4:0]``
     - north
     - M5
     - x = 75.6 to 77.7
   * - ``s_axis_tdata[63:0]``
     - north
     - M5
     - x = 59.1 to 98.4
   * - ``scan_out[31:0]``
     - north
     - M5
     - x = 99.6 to 108.5
   * - ``scan_in[31:0]``
     - north
     - M5
     - x = 100.4 to 131.9
   * - ``scan_en``
     - north
     - M5
     - x = 131.3
   * - ``psum_in_valid``, ``psum_in_beam[2:0]``
     - west
     - M4
     - y = 66.3 to 74.7
   * - ``psum_in_data[31:0]``
     - west
     - M4
     - y = 73.5 to 76.8
   * - ``psum_out_beam[2:0]``, ``psum_out_valid``
     - east
     - M4
     - y = 59.1 to 74.8
   * - ``psum_out_data[31:0]``
     - east
     - M4
     - y = 73.6 to 76.8
   * - ``apb_pwdata[31:0]``, ``apb_penable``
     - south
     - M5
     - x = 59.1 to 93.4
   * - ``rst_n``
     - south
     - M5
     - x = 74.5
   * - ``line_start``
     - south
     - M5
     - x = 90.2
   * - ``apb_*`` except ``apb_penable`` and ``apb_pwdata``
     - south
     - M5
     - x = 90.3 to 96.5
   * - ``clk``
     - south
     - M5
     - x = 98.5
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - see above

Estimates and what was not checked
----------------------------------

- The SRAM views are typical only, with a 10% derate in the constraints.
  Every slack through an SRAM, in the netlist timing and in the block's
  Liberty views, is an estimate. In the 1.1 GHz grade the stage after the
  bank read takes an access of up to about 279 ps against the 240 ps of the
  derated typical view (specification, Bank read stage), and a slow-corner
  SRAM above that would fail it.
- Power and static IR drop rest on the stated SRAM power (1.5 mW a bank,
  0.3 mW for the window memory, 1.65 and 0.33 mW in the 1.1 GHz grade) and
  on an activity from a run without cell delays, so both are estimates. The
  IR drop is static with ideal supplies at the M9 pins. Dynamic drop and
  electromigration were not analysed.
- In the derivative the SRAM part of the power saving rests on views that
  charge a full clock energy on every edge, whatever the chip enable. A real
  macro spends less with its chip enable low, so that part is a model
  figure, and the standard cells' figure is stated apart from it. Gated
  clocks make the supply current change more from cycle to cycle, and
  dynamic drop was not analysed for the derivative either.
- The slow and fast SPEF are extracted with one set of RC rules and are the
  same file, so the fast corner differs from the slow one only by its cells.
- The kit's FF Liberty has arcs that its SS cells lack for the XOR2, XNOR2
  and HAxp5 cells, and openroad drops those arcs, so those cells are not
  timed from the FF view in full.
- Functional mode times each clock alone and cuts hold between them. In a
  capture cycle with both clocks in phase from the tester, hold between
  ``apb_clk`` and ``clk`` registers is not checked.
- DRC ran on a sample of windows, 84 of 416 in each run; four draws on the
  release layout covered about 197 of them (``runs/drc_seeds.rst``). The
  SRAMs are black boxes from their LEF in DRC and LVS, LVS traced metal to
  the cells' pins without extracting devices, and the kit has no antenna
  rules.
- Crosstalk was not analysed, and no chip wire over the block was modelled.

Figures of the present layout
-----------------------------

These figures change with every layout. The rows marked read-back come from
the read-back of the hand-off views (``scripts/handoff.mk``, target
``handoff-readback``, which writes ``build/handoff_readback*/summary.txt``),
here of the release 1.1 views, whose netlist has the sha256 prefix
4523a6ebf44f, and of the 1.1 GHz grade's views, whose netlist has the prefix
cd7187fd18bc, both with the reset mend, as ``make signoff`` wrote them on a
clean clone for release 1.6 (``runs/release_1_6.rst``). The sign-off rows
come from each layout's own sign-off run in the same ``make signoff``.
Slacks and times are in ps, SS at the slow corner with the slow SPEF and FF
at the fast corner with the fast SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1.1 GHz grade
     - From
   * - Worst setup slack, functional mode, SS
     - +20.5
     - +21.3
     - read-back, timing ``func``
   * - Worst hold slack, functional mode, FF
     - +9.9
     - +6.6
     - read-back, timing ``func``
   * - ``clk`` insertion, every sink including the SRAMs
     - 160.1 to 257.9 at SS, 93.6 to 153.8 at FF
     - 153.6 to 255.9 at SS, 90.8 to 150.4 at FF
     - read-back, timing ``func``
   * - ``apb_clk`` insertion
     - 48.0 to 59.4 at SS, 28.0 to 34.0 at FF
     - 49.3 to 60.5 at SS, 29.0 to 35.5 at FF
     - read-back, timing ``func``
   * - Clock tree path in the Liberty views, ``clk``
     - 141.3 to 217.5 (SS), 107.3 to 165.1 (TT), 88.4 to 136.1 (FF)
     - 138.1 to 219.0 (SS), 104.8 to 162.8 (TT), 86.7 to 134.0 (FF)
     - read-back, Liberty
   * - Clock tree path in the Liberty views, ``apb_clk``
     - 41.2 to 45.4 (SS), 31.0 to 33.8 (TT), 25.1 to 27.3 (FF)
     - 41.2 to 45.2 (SS), 31.3 to 34.3 (TT), 25.7 to 28.2 (FF)
     - read-back, Liberty
   * - ``clk`` reference pin and its arrival
     - ``u_regs.g_steer[114].word[0]$_DFF_P_/CLK``, 200.2 to 237.5 at SS,
       116.7 to 136.9 at FF
     - ``u_apodize.g_lane[4].weight[0][1]$_DFF_P_/CLK``, 194.9 to 230.2 at
       SS, 114.3 to 133.5 at FF
     - read-back, timing ``func``
   * - ``apb_clk`` reference pin and its arrival
     - ``apb_rst$_DFF_P_/CLK``, 48.7 to 58.9 at SS, 28.5 to 33.8 at FF
     - ``apb_rst$_DFF_P_/CLK``, 49.4 to 59.6 at SS, 29.2 to 34.5 at FF
     - read-back, timing ``func``
   * - ``psum_in_*`` slack, setup at SS and hold at FF
     - +231.7 and +17.1 (``psum_in_data``)
     - +204.7 (``psum_in_data``) and +9.3 (``psum_in_beam``)
     - read-back, port groups
   * - ``psum_out_*`` slack, setup at SS and hold at FF
     - +236.2 (``psum_out_data``) and +55.9 (``psum_out_beam``)
     - +151.9 (``psum_out_data``) and +65.7 (``psum_out_valid``)
     - read-back, port groups
   * - Cascade link, ``S_out + S_in - 170`` at SS (``S_out + S_in - 79`` in
       the grade) and ``H_out + H_in`` at FF
     - 297.9 and 73.0
     - 277.6 and 75.0
     - from the two rows above, in each column
   * - Stream ingress slack
     - +99.7 setup (``s_axis_tdest``), +13.4 hold (``s_axis_tdata``)
     - +86.3 setup (``s_axis_tvalid``), +12.7 hold (``s_axis_tdata``)
     - read-back, port groups
   * - ``s_axis_tready`` slack
     - +288.1 setup, +61.1 hold
     - +195.4 setup, +66.1 hold
     - read-back, port groups
   * - ``line_start`` slack
     - +174.1 setup, +23.2 hold
     - +129.0 setup, +13.6 hold
     - read-back, port groups
   * - APB slack
     - +5421.6 setup (``apb_psel``), +13.4 hold (``apb_paddr``)
     - +5562.9 setup (``apb_psel``), +9.5 hold (``apb_pwdata``)
     - read-back, port groups
   * - ``scan_in`` and ``scan_out`` slack, functional mode
     - +147.3 and +162.0 setup, +15.4 and +64.8 hold
     - +71.1 and +133.1 setup, +6.6 and +72.9 hold
     - read-back, port groups
   * - Shift mode, worst setup at SS and hold at FF
     - +924.6 and +9.9
     - +883.0 and +6.6
     - read-back, timing ``shift``
   * - Scan chains
     - 32 chains; 0 to 8 of 524 flops, true; 9 to 31 of 523, inverting;
       chain 0 holds the 70 ``apb_clk`` flops and the lockup latch (release
       1.0's chains, which the change keeps)
     - 32 chains of 523 to 524 flops, shifted clean (``check-scan``)
     - ``scripts/scan_chains.py`` on the hand-off netlist, and
       ``build/pnr/reports/5_cts_scan_chains.txt`` (``build/pnr_1100mhz`` for
       the grade)
   * - Sign-off setup and hold slack
     - +39.0 at SS, +9.0 at FF
     - +29.1 at SS, +8.4 at FF
     - ``runs/signoff.csv``, rows ``siamang_rbf_handshake`` and
       ``siamang_rbf_1100mhz``
   * - Power
     - 54.5 mW, an estimate
     - 59.6 mW, an estimate
     - ``runs/signoff.csv``, the same rows
   * - Static IR drop
     - 1.85% (13.0 mV), an estimate
     - 2.03% (14.2 mV), an estimate
     - the same sign-off runs
   * - Shift mode in the sign-off
     - setup +924.6, hold +9.0 at FF
     - setup +885.7, hold +8.4 at FF
     - the same sign-off runs
