Siamang-RBF interface
=====================

The slice has one fast clock (``clk``, 1.0 GHz) and one register clock
(``apb_clk``, 100 MHz, asynchronous to ``clk``). Every port but the APB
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
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``apb_clk``
     - in
     - 1
     - register clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous at the pin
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
     - one-cycle strobe at each transmit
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

Registers
---------

Registers are 32 bits wide at word addresses. An access to an address that
is not listed, or with ``apb_paddr[1:0]`` not zero, completes with
``apb_pslverr`` and reads 0. Bits not listed read 0 and ignore writes. Every
access while the core is in reset completes with ``apb_pslverr``, reads 0 and
changes nothing.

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

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - bank read and bank write
     - never in one cycle: reads use slots 0 to 15, writes slots 16 to 24
   * - weight engine and APB on the window memory
     - never in one cycle: APB uses the slots the engine leaves free; a
       write during a line reaches each pair at its next refresh, and which
       pairs of the current line see it is free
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
     - completes with ``apb_pslverr``, no effect
   * - APB access during an APB reset
     - ``apb_pready`` stays low; the access must be started again
   * - core reset during an APB access
     - the access completes; if the core reset comes before the core has
       answered, it completes with ``apb_pslverr`` and whether its write
       took effect is free (a window read-modify-write may be lost)
