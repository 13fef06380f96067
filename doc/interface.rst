Siamang-RBF interface
=====================

The slice has one fast clock (``clk``, 1.0 GHz, or 1.1 GHz in the faster
grade) and one register clock (``apb_clk``, 100 MHz, asynchronous to
``clk``). Everything below that counts ``clk`` cycles holds in both grades. Every port but the APB
group and ``apb_rst_n`` belongs to ``clk``. Timing and cycle numbers below
refer to the frame schedule of the specification, where ``t`` is the cycle
in which ``line_start`` is high at the pin, ``O`` the frame offset and
``R(n, s) = t + 10 + O + 25 n + s`` slot ``s`` of frame ``n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (1.1 GHz in the faster grade)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin, released as the
       specification's power-up rule allows
   * - ``apb_clk``
     - in
     - 1
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous at the pin, held low for
       at least the specification's minimum APB reset
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat ready, from a register
   * - ``s_axis_tdata``
     - in
     - 64
     - samples in bits 59:0, line marker in bit 60, bits 63:61 ignored
   * - ``s_axis_tdest``
     - in
     - 5
     - channel 0 to 31 (bank in bits 4:2)
   * - ``psum_in_valid``
     - in
     - 1
     - upstream partial sum valid
   * - ``psum_in_data``
     - in
     - 32
     - upstream partial sum, signed
   * - ``psum_in_beam``
     - in
     - 3
     - upstream beam tag
   * - ``psum_out_valid``
     - out
     - 1
     - partial sum valid, one cycle for each beam and frame
   * - ``psum_out_data``
     - out
     - 32
     - upstream sum plus this slice's sum, signed; 0 while not valid
   * - ``psum_out_beam``
     - out
     - 3
     - beam tag, 0 to ``NUM_BEAMS - 1``; 0 while not valid
   * - ``line_start``
     - in
     - 1
     - strobe at each transmit (`Line start`_)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - access refused
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs (tied low before stitching)

Stream ingress
~~~~~~~~~~~~~~

A beat is taken in every cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. ``s_axis_tready`` is low while the core is
in reset and while the skid buffer is full. A beat of a channel that has not
had a marked beat since the last core reset is taken and dropped. A marked
beat restarts its channel's beat index at 0. The stream may put the channels
in any order, but each channel's beats must come in order.

Cascade
~~~~~~~

``psum_out_valid`` is high for one cycle for beam ``b`` of frame ``n`` in
cycle ``R(n, 4b + 3) + 9`` while a line runs. The upstream sum of beam ``b``
is due at the ``psum_in`` pins in cycle ``R(n, 4b + 3) + 7``. Outside those
cycles ``psum_in`` is ignored.

.. list-table::
   :header-rows: 1

   * - Case at the due cycle
     - ``psum_out_data``
     - ``STATUS.CASCADE_MISS``
   * - ``CONTROL.HEAD`` set
     - local sum
     - unchanged
   * - valid high, tag equal to the beam
     - ``psum_in_data`` plus local sum, modulo 2^32
     - unchanged
   * - valid low
     - local sum
     - set
   * - valid high, tag different or not below ``NUM_BEAMS``
     - local sum
     - set
   * - core in reset
     - nothing is sent
     - stays 0

Line start
~~~~~~~~~~

Releases up to 1.3 and the spare-cell base take every high cycle of
``line_start`` as a line start. The line-start change, the second configuration of release
1.4, takes only the first cycle of a pulse, a high cycle after a low one, and
``t`` is then that cycle. The first table holds for a line start in every
configuration, and the second gives how a pulse is taken.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - first ``line_start`` after a core reset
     - starts the schedule at ``R(0, 0)``; ``OFF_GRID`` unchanged
   * - ``line_start`` a whole number of frames after the previous one
     - restarts at ``R(0, 0)``, which continues the old grid
   * - any other ``line_start``
     - restarts at ``R(0, 0)``, cuts the old frame (its unfinished beams
       are not sent) and sets ``STATUS.OFF_GRID``
   * - ``line_start`` with ``COMMIT.PENDING`` set
     - the shadow set becomes active at ``R(0, 0)`` and the bit clears
   * - ``line_start`` with ``COMMIT.PENDING`` clear
     - the active set is kept
   * - ``line_start`` during a core reset
     - ignored

.. list-table::
   :header-rows: 1

   * - Pulse at the pin
     - Line-start change
     - Release 1.3 and the spare-cell base
   * - high for one cycle
     - one line start
     - one line start
   * - high for ``k`` cycles (two line starts one cycle apart are such a
       pulse)
     - one line start, in the first cycle
     - ``k`` line starts, so the schedule starts at ``t + k - 1 + 10 + O``.
       While a line runs, the second cycle sets ``STATUS.OFF_GRID``.
   * - two pulses with at least one low cycle between them
     - two line starts, each restarting the counters at its own ``R(0, 0)``
       even when they are fewer than ``10 + O`` cycles apart
     - the same, for every high cycle
   * - starting during a core reset
     - the whole pulse is ignored, also its cycles after the reset ends
     - the cycles during the reset are ignored, and each high cycle after it
       is a line start
   * - starting in the first cycle after a core reset
     - one line start in that cycle
     - a line start in that cycle and in each later high cycle

Registers
---------

Registers are 32 bits wide at word addresses. An access to an address that
is not listed, or with ``apb_paddr[1:0]`` not zero, completes with
``apb_pslverr`` and reads 0. Bits not listed read 0 and ignore writes. An
access that reaches the core while it is in reset completes with
``apb_pslverr``, reads 0 and changes nothing. A reset that meets an access
in flight is covered in `Resets during an access`_.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CONTROL``
     - 0 ``HEAD``, 12:8 ``OFFSET``
     - RW
     - 0
     - head slice; frame offset in cycles, values above 24 are stored as 24
   * - 0x004
     - ``STATUS``
     - 0 ``OFF_GRID``, 1 ``UNDERRUN``, 2 ``CASCADE_MISS``
     - W1C
     - 0
     - sticky status
   * - 0x008
     - ``COMMIT``
     - 0 ``PENDING``
     - W1S
     - 0
     - copy the shadow set at the next ``line_start``
   * - 0x00C
     - ``ELEMENT_BASE``
     - 6:0
     - RW
     - 0
     - global index of channel 0's element
   * - 0x010
     - ``COMMON_DELAY``
     - 7:0
     - RW, shadow
     - kept
     - ``D0``, samples
   * - 0x014
     - ``APERTURE_MIN``
     - 15:0
     - RW, shadow
     - kept
     - ``HMIN``, unsigned 8.8 elements
   * - 0x018
     - ``APERTURE_GROWTH``
     - 11:0
     - RW, shadow
     - kept
     - ``G``, unsigned 0.12 elements per frame
   * - 0x100 + 4c
     - ``FOCUS_START[c]``
     - 10:0
     - RW, shadow
     - kept
     - ``Y`` of channel ``c`` (0 to 31), eighth samples
   * - 0x200 + 4(32b + c)
     - ``STEER[b][c]``
     - 11:0
     - RW, shadow
     - kept
     - ``S`` of beam ``b`` (0 to 3) and channel ``c``, signed eighth samples;
       reads sign-extended to 32 bits
   * - 0x400 + 4b
     - ``ORIGIN[b]``
     - 14:0
     - RW, shadow
     - kept
     - ``O_b``, unsigned 7.8 elements
   * - 0x800 + 4j
     - ``WINDOW[j]``
     - 11:0
     - RW
     - kept
     - window point ``j`` (0 to 127), unsigned 0.12

"Kept" means that a core reset leaves the value as it was. After power-up
these registers and the active set are undefined until written and
committed.

Access time
~~~~~~~~~~~

We count the access time in ``apb_clk`` cycles from the setup phase to the
cycle in which ``apb_pready`` is high, both included. An access is
back-to-back when its setup phase follows the ``apb_pready`` cycle of the
access before.

.. list-table::
   :header-rows: 1

   * - Access
     - From idle
     - Back-to-back
   * - register read or write
     - 5
     - 6
   * - window read or write
     - 5 to 7
     - 6 to 8
   * - refused access (address not listed or not aligned, or core in reset)
     - 5
     - 6

The request rises at the end of the setup phase. It crosses into the core in
2 or 3 ``clk`` cycles, and the core acknowledges a register access 4 cycles
after it starts, so the acknowledge rises within 7 ns, in the second cycle of
the access. The synchronizer takes it at the end of the second and third
cycles, the slave sees it in the fourth, and ``apb_pready`` is high in the
fifth. A back-to-back access takes one cycle more, because the slave starts
it only once the acknowledge of the access before has fallen and its low has
crossed.

The core acknowledges a window read 7 ``clk`` cycles after it starts it and
a write 8, plus the cycles in which the access waits for the weight engine.
The engine reads the window memory in slots 3 to 18 of every frame of a line
from frame 1 on, one cycle for each pair of the refreshed bank that lies
inside the aperture, and leaves the 9 cycles from slot 19 to slot 2 of the
next frame free. A window access therefore waits at most 16 cycles in all,
even a write, whose read and write each need a free cycle. Its acknowledge
rises 8 to 26 ns after the request for a read and 9 to 27 ns after it for a
write, and the synchronizer takes it at the second, third or fourth
``apb_clk`` edge, which gives the range in the table. Between lines the
engine does not read, and a window access takes 5 or 6 cycles from idle,
depending on the phase of the two clocks. The testbench's ``registers`` run
measured window accesses of 5 to 8 cycles, from idle and back-to-back
together, and register accesses of 5 from idle and 6 back-to-back.
The times in ns are those of 1.0 GHz. In the 1.1 GHz grade they shrink with
the period, and the counts in ``apb_clk`` cycles of the table hold
(specification, The 1.1 GHz grade).

A window write reaches the memory before the core acknowledges it. The
engine reads the points of bank ``g`` at its refresh in every frame ``n``
with ``n mod 8 = g``, and the new weights apply to the bank reads of the next
frame. A write during a line therefore reaches each pair at its next
refresh, and every pair of the running line weights with the new point at
most 9 frames (225 ``clk`` cycles) after the write completes. A point written
between lines is used by each bank from its first refresh of the next line.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - bank read and bank write
     - never in one cycle: reads use slots 0 to 15, writes slots 16 to 24
   * - weight engine and APB on the window memory
     - never in one cycle: APB uses the slots the engine leaves free;
       which pairs of the current line see a write is free, and
       `Access time`_ gives the time until every pair sees it
   * - APB write to the shadow set and the copy at ``line_start``
     - the copy takes the shadow set as it stands in cycle ``R(0, 0) - 5``;
       a write that completes on the APB side before ``line_start`` is
       always in it, one that starts after ``R(0, 0)`` never is, and for
       one in between it is free
   * - APB write to ``COMMIT`` and ``line_start``
     - a write that completes before ``line_start`` arms that line start,
       one that starts after ``R(0, 0)`` arms the next, and for one in
       between it is free
   * - ``STATUS`` write-one-to-clear and a new status event in one cycle
     - the event wins, so the bit stays set
   * - beat accepted and a read of its word
     - a beat accepted 175 cycles or more before ``R(n, 0)`` is in the
       bank for frame ``n``; one accepted after ``R(n, 0)`` is not; in
       between it is free
   * - APB access during a core reset
     - an access whose request reaches the core during the reset completes
       with ``apb_pslverr``, reads 0 and has no effect
   * - APB access during an APB reset
     - the slave starts no access and ``apb_pready`` stays low, so the
       access must be started again after the reset
   * - core reset during an APB access
     - the access completes, with its own answer or with ``apb_pslverr``
       and no effect, as the phase met by the reset's first cycle gives
       (table below)
   * - APB reset during an APB access
     - the access is not answered, and it is dropped or executes in full
       (table below); the next access gets its own answer

Resets during an access
~~~~~~~~~~~~~~~~~~~~~~~

A core reset decides the outcome of an access by the phase that its first
``clk`` cycle meets, and an APB reset by the phase in which the cleared
request reaches the core. The core reset column holds for a reset with
``rst_n`` low for at least 5 ``clk`` cycles, which keeps the logic in reset
for 3 cycles or more. A shorter one can restart an access that it meets
before its execute step, or a window access in its execute step or its wait
for the memory. That access then runs again
from its start and completes with its own answer, with its effect made
once. The core's steps are those of the specification
(Register access). Own answer means the read data and error bit of the
access itself, with its effect made.

.. list-table::
   :header-rows: 1

   * - Phase of the access
     - Core reset
     - APB reset
   * - setup phase, no request yet
     - starts as usual, or completes with ``apb_pslverr`` and no effect when
       its request reaches the core during the reset
     - not started, and ``apb_pready`` stays low
   * - request high, not started by the core
     - ``apb_pslverr``, no effect
     - dropped or executed in full, which is free, and not answered
   * - decode step
     - ``apb_pslverr``, no effect
     - executed in full, not answered
   * - execute step of a register access
     - own answer (the reset then clears ``CONTROL``, ``STATUS``,
       ``COMMIT`` and ``ELEMENT_BASE`` as usual)
     - executed in full, not answered
   * - collect step
     - own answer
     - executed in full, not answered
   * - window access in its execute step, its wait for a free cycle or its
       memory read
     - ``apb_pslverr``, no effect
     - executed in full, not answered
   * - window read in its merge step or the cycle after
     - own answer
     - executed in full, not answered
   * - window write in its merge step or waiting to write
     - ``apb_pslverr``, no effect
     - executed in full, not answered
   * - window write in its memory write or the cycle after
     - own answer
     - executed in full, not answered
   * - acknowledged, answer not yet at the slave
     - own answer
     - not answered, effect made
   * - ``apb_pready`` cycle and return phase
     - complete
     - complete

Either reset reaches the logic through its synchronizer, so accesses near
the reset can fall on either side:

- The core reset takes hold at the third ``clk`` edge after ``rst_n`` falls,
  or at the fourth with a metastable first stage. A register access whose
  setup phase ended at least one ``apb_clk`` cycle before ``rst_n`` fell is
  then past its execute step and gets its own answer. A window access needs
  3 cycles for the same, its wait for the engine included. An access whose
  setup phase begins after ``rst_n`` fell and ends at least one cycle before
  ``rst_n`` rises gets ``apb_pslverr``. An access in between can get either,
  and ``apb_pslverr`` means that it had no effect.
- The APB reset takes hold at the third ``apb_clk`` edge after ``apb_rst_n``
  falls, or at the fourth. An access whose ``apb_pready`` is high no later
  than the cycle after that edge is complete. One whose setup phase ended at that edge or earlier has
  raised its request and is dropped or executed in full, without an answer.
  A later one is not started until the reset ends.

The low-power derivative
------------------------

The low-power derivative (specification, The low-power derivative) has the
ports of release 1.1, with the same widths, pins and order, and everything
in these notes holds for it unchanged, every cycle count included. The
sign-off's ``[frozen]`` table holds ports, pins and pin order against the
release 1.1 final DEF. The bench of the derivative's sign-off in release
1.3 measured the figures of release 1.1:

- four beam sums a sample time and a partial sum latency of 2 cycles
- register accesses of 5 ``apb_clk`` cycles from idle and 6 back-to-back
- window accesses of 5 to 8 cycles

The SRAMs are clocked only in the cycles in which their chip enable is
high, which changes no outcome of `Requests that meet`_, because an SRAM
did nothing on the other edges. ``scan_en`` now also drives the test enables
of the SRAM gates and of the gates that synthesis inferred, so with
``scan_en`` high every clock gate of the slice is open, as in the releases.

The compact derivative
----------------------

The compact derivative (specification, The compact derivative) has the port
list of release 1.1 unchanged, with the same names, directions and widths,
and everything in these notes holds for it, every cycle count included. It
takes ``line_start`` as the line-start change does (`Line start`_). Only the
pins move, to the edges of its rectangle (integration notes, The compact
derivative).
