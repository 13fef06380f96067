Siamang-RBF specification
=========================

Siamang-RBF is one slice of a 128-element ultrasound receive beamformer. It
takes 32 channels of 12-bit echo samples at 40 MSPS, delays every channel by
a dynamic focus delay plus a steering offset per beam, interpolates to an
eighth of a sample, weights the result with a window that grows with depth,
and sums the 32 channels for four parallel receive beams. Four slices form a
cascade, and each adds the partial sum of the slice before it. The slice is
flat, on ASAP7, and closes at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).
A second speed grade builds the same slice for 1.1 GHz, for a front end that
samples at 44 MSPS (`The 1.1 GHz grade`_). A low-power derivative of release
1.1 gates the SRAM and register clocks at 1.0 GHz (`The low-power
derivative`_). Release 1.4 lays the derivative out again with spare cells
(`Spare cells`_), and its second configuration changes the line-start strobe
in metal on that layout (`Line-start pulses`_). The compact derivative
implements that change in full in a smaller rectangle (`The compact
derivative`_).

The ports and registers are tabulated in the interface notes
(``interface.rst``). What the chip must provide is in the integration notes
(``integration.rst``). The review of this plan is in ``design_review.rst``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Channels, banks, channels per bank
     - 32, 8, 4
   * - Parallel beams (``NUM_BEAMS`` in ``rbf_pkg``)
     - 4
   * - Pairs (channel and beam)
     - 128, 16 per bank
   * - Delay bank
     - ``fakeram_256x64`` behind ``rbf_bank_ram``, one per bank
   * - Window memory
     - ``fakeram7_64x28`` behind ``rbf_window_ram``, 128 points of 12 bits
   * - Sample time (frame)
     - 25 ``clk`` cycles (40 MSPS at 1.0 GHz, 44 MSPS at 1.1 GHz)
   * - Fixed latency ``L``
     - 16 samples
   * - Delay window
     - 0 to 1879 eighth samples (0 to 234.875 samples)
   * - Line length
     - at most 16,382 frames (409.6 us at 40 MSPS)

``NUM_BEAMS`` is 4. At 5 beams a bank would be busy for 21 cycles of every
frame, over the limit of 17, and at 3 the slice would miss the throughput of
four beams per sample time.

The first full synthesis at SS gave 48,834 cells, and the release 1.0
synthesis 50,283 cells (16,745 flops with every register kept, 258 clock
gates, 13,740 um2 with the macros), against the plan's estimate of about
50,000 placed cells, so the planned size stands.
Placement adds taps, the ``scan_en`` tree and repair buffers (51,046 placed
cells before the clock tree). Most of the flops hold parameters: the shadow
and active steering and focus sets (3,776 bits), the 128 weights (1,536 bits)
and the write queues (about 3,000 bits).

Time base
---------

Frames and slots
~~~~~~~~~~~~~~~~

A frame is 25 ``clk`` cycles, numbered as slots 0 to 24. Every lane keeps its
own slot counter, and all eight counters run in step. The transmit sequencer
raises ``line_start`` at each transmit, for one cycle, or for a longer pulse
with the line-start change (`Line-start pulses`_). Let ``t`` be the cycle
in which ``line_start`` is high at the pin and ``O`` the frame offset
(``CONTROL.OFFSET``, sampled in cycle ``t``). Slot ``s`` of frame ``n`` of
the new line is then the cycle::

    R(n, s) = t + 10 + O + 25 n + s

Every ``line_start`` restarts the slot counters in cycle ``R(0, 0)``, whether
or not it lies on the old grid. The slots of the old schedule from that cycle
on are cut, so a beam whose last read slot had not come is never sent. A
line runs from its ``line_start`` on. A ``line_start`` that arrives while a
line runs and is not a whole number of
frames after the previous one sets ``STATUS.OFF_GRID``. Two line starts
fewer than ``10 + O`` cycles apart each restart the counters, at their own
``R(0, 0)``.

After a core reset the slice is idle: no pair is read and ``psum_out`` sends
nothing until the first ``line_start``.

Line-start pulses
~~~~~~~~~~~~~~~~~

The chip's transmit sequencer drives the pulsers and the four slices from one
``line_start`` wire, and the pulsers need a trigger of several nanoseconds, so
the sequencer may hold the strobe high for several cycles. Releases up to 1.3
and the spare-cell base of release 1.4 take every high cycle as a line start of
its own, so a pulse of ``k`` cycles restarts the counters ``k`` times. The
line-start change, the second configuration of release 1.4, takes one line
start per pulse, in its first cycle, and ``t`` above is then the first high
cycle of the pulse. In the change:

- A pulse of any length is one line start. Strobes in consecutive cycles are
  one pulse, so two line starts one cycle apart, which release 1.3 takes as
  two, are now one.
- Pulses with at least one low cycle between them are separate line starts,
  and the rule above holds for them: line starts fewer than ``10 + O``
  cycles apart each restart the counters.
- A pulse whose first cycle falls in a core reset is ignored whole, also in
  its cycles after the reset ends.
- A pulse that starts in the first cycle after a core reset is taken.

A one-cycle strobe behaves exactly as in release 1.3, so every figure and
latency of this specification holds for single-cycle strobes.

The change adds one register to ``rbf_sequencer`` and gives the pin registers
a new next value:

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Next value
   * - ``line_start_previous``
     - none
     - ``line_start_pin``, in every cycle
   * - ``start_seen`` (five copies)
     - cleared, as before
     - ``line_start_pin && !line_start_previous`` (``line_start_pin`` before
       the change)

``line_start_previous`` follows the pin during a core reset too, which is
what drops the rest of a pulse that began in the reset. It is unknown after
power-up until the first ``clk`` edge, and ``clk`` runs during reset, so it is
known by the time the core reset ends.

Frame counter and depth
~~~~~~~~~~~~~~~~~~~~~~~

Within a line, ``n`` counts frames from 0 and stops at 16,383; in frame
16,383 and after it every pair is masked. The depth count of frame ``n`` is::

    k(n) = n - L - D0

where ``D0`` is the common delay in samples (``COMMON_DELAY``). It is the
line-relative index of the sample that a channel with zero focus and steering
term reads, so the focus delay and the aperture are evaluated for the echo
time of the samples that they are applied to. Both stay at their start values
while ``k(n) <= 0``. Every slice of a cascade uses the same ``D0``.

Line marker and beat index
~~~~~~~~~~~~~~~~~~~~~~~~~~

TDATA bits 59:0 hold five 12-bit samples (sample ``j`` in bits ``12j+11:12j``,
sample 0 the oldest), bit 60 marks the first beat of a line for its channel,
and bits 63:61 are ignored. The deserializer restarts every channel's beat
grid at the transmit, so a marked beat carries the line-relative samples 0 to
4, and beat ``b`` carries samples ``4b`` to ``4b+4``.

A channel's beat index restarts at 0 with its marked beat and counts every
later beat of that channel, stopping at 4,095. It never restarts on the
arrival time of a beat, so a stream in any channel order, with any
backpressure, keeps all 32 channels on one time base. Beats of a channel that
arrive before its first marked beat after a core reset are accepted and
dropped.

Data flow
---------

Ingress
~~~~~~~

A registered skid buffer of two entries takes beats at the pins, so
``s_axis_tready`` comes straight from a register. ``tdest[4:2]`` selects the
bank and ``tdest[1:0]`` the channel in it. Each bank has a write queue of
five beats. The skid buffer passes beats on in order, so a full queue stops
the stream for every bank until it drains.

A beat is written as one word. Word ``64 c + (b mod 64)`` of a bank holds
beat ``b`` of its channel ``c`` (samples in bits 59:0, bits 63:60 zero), so
every pair of adjacent samples lies in one word, and each channel keeps the
last 64 beats (256 samples, 6.4 us at 40 MSPS).

Bank schedule
~~~~~~~~~~~~~

Each lane owns one bank and its four channels. In slot ``s`` from 0 to 15 the
bank reads for the pair of beam ``s div 4`` and channel ``s mod 4`` of the
bank. A masked pair has no access in its slot, and the lane carries an
invalid bubble through the pipeline in its place. Writes use slots 16 to 24,
one a slot, the oldest queued beat first, and at most ``17 - reads`` of them
in a frame, where ``reads`` is the number of unmasked pairs of that frame.
The bank is therefore busy for at most 17 of 25 cycles, and every read of a
frame comes before the writes of that frame.

Which write slot a beat takes depends on the queue. We only promise that a
beat accepted at the pins at least 175 cycles (7 frames) before the first read slot of a
frame has been written before that frame, as long as the stream keeps to one
beat per bank and frame on average (see the integration notes). The lane
keeps, for each of its channels, the number of beats of the current line that
it has written. The count is cleared in cycle ``R(0, 0)`` of every line, set
to 1 by the write of a marked beat, and set to ``b + 1`` by the write of beat
``b`` only while it is not zero, so beats of the old line still queued at a
line start do not count.

Focus generator
~~~~~~~~~~~~~~~

Each channel has an incremental, divide-free focus term ``F`` in eighth
samples. Let ``Y`` be the channel's focus start value (``FOCUS_START``, the
element's one-way distance from the beam axis, in eighth samples) and
``a(n) = 4 max(k(n), 0)``. In frame ``n``, ``F`` is the smallest
non-negative integer with::

    (F + a)^2 >= a^2 + Y^2

so ``F = ceil(sqrt(a^2 + Y^2)) - a``, the receive delay of an element at
lateral distance ``Y`` for an echo from depth ``a`` (both in eighth samples),
rounded up. This is the receive delay of dynamic focusing in a phased
array (*Solid-State Arrays and Beamformers for Side-Looking Intravascular
Ultrasonic Imaging*, section 2.4). At the line start ``F = Y``. Between frames ``a`` grows by at most
4, and ``F`` then falls by at most 4 (the steepest slope of half a sample per
sample time), so the generator needs no division and never lags.

The generator keeps ``F`` and the error term ``E = F^2 + 2aF - Y^2``, which
is never negative and is zero at the start. When ``a`` grows by 4, ``E``
grows by ``8F``. Then, up to four times, ``F`` is decremented as long as
``F > 0`` and ``E - (2F + 2a - 1) >= 0``, with ``E`` reduced by that amount.
``E`` stays below ``2^19``. Each lane runs the four channels of its bank in
turn on one adder, in at most 20 cycles of a frame.

Delay, read index and masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The total delay of channel ``c`` for beam ``b`` in frame ``n`` is the 13-bit
signed sum::

    d = 8 D0 - F(c) + S(b, c)

where ``S`` is the steering offset of the pair (``STEER``, 12-bit signed,
eighth samples). With ``D0 <= 255``, ``F <= 2047`` and ``S`` in
[-2048, 2047] the sum lies in [-4095, 4087], so it is formed without
truncation. The pair reads the line-relative position, in eighth samples::

    p = 8 (n - L) - d,   i = p >> 3 (floor),   f = p & 7

that is samples ``i`` and ``i + 1`` of beat ``w = i >> 2``, at positions
``q = i & 3`` and ``q + 1`` of word ``64 c + (w mod 64)``.

The pair is masked, and its slot left idle, when any of these holds:

- it is outside the aperture, or its bank has not been refreshed since the
  line start (see below);
- ``d < 0`` or ``d > 1879`` (outside the delay window);
- ``i < 0`` (before the line's sample 0);
- ``n = 16383``;
- beat ``w`` has not been written yet (``w`` is not below the channel's
  written count). This case also sets ``STATUS.UNDERRUN`` when no other
  case of the list masks the pair.

The delay window follows from the history. At the reads of frame ``n`` the
newest beat that can have been written is ``(n - 5) div 4``, and beat ``w``
is overwritten by beat ``w + 64``, so every word with ``i >= n - 253`` is
intact. ``L + 235 = 251`` leaves two samples of margin. ``L = 16`` covers the
beat's own length (samples up to ``4w + 4``), the transport from the
deserializer and up to seven frames in the skid buffer and write queue.

Interpolation
~~~~~~~~~~~~~

With samples ``s0 = sample i`` and ``s1 = sample i + 1``, the lane forms
``v = 8 s0 + f (s1 - s0)``, which is eight times ``((8 - f) s0 + f s1) / 8``,
and rounds it to 13 bits with one fractional bit, to nearest and ties to
even::

    x = round_half_even(v / 4)

``x`` lies in [-4096, 4094], in units of half a sample step.

Aperture and window
~~~~~~~~~~~~~~~~~~~

Each beam ``b`` has an origin ``O_b`` (``ORIGIN``, unsigned 7.8, element
units). All beams share a start half-width ``HMIN`` (``APERTURE_MIN``,
unsigned 8.8) and a growth ``G`` (``APERTURE_GROWTH``, unsigned 0.12,
elements per frame), which sets the F-number: ``G = c T / (4 F# pitch)``.
In frame ``n`` the half-width, in 8.12, and the clipped edges, in 8.8, are::

    h  = min(16 HMIN + G max(k(n), 0), 2^20 - 1)
    hw = h >> 4
    lo = max(O_b - hw, 0),  hi = min(O_b + hw, 127 * 256)

The element of channel ``c`` has the global index ``e = ELEMENT_BASE + c``,
and ``E = 256 e``. The pair is inside the aperture when ``e <= 127`` and
``lo <= E <= hi``. Its window address spans the clipped aperture::

    W    = hi - lo
    R    = floor(2^24 / max(W, 256))
    addr = min(127, ((E - lo) R) >> 17)

and its weight is point ``addr`` of the window, or 0 outside the aperture.
Where an array edge clips the aperture, the window is therefore both dilated
and translated, as described in *Windowing of Wide-Band Ultrasound
Transducers*, section 3 (Implementation).
The reciprocal ``R`` is formed once a frame for each beam by a serial
divider. The division is not on the delay path.

The weight engine refreshes the 16 pairs of bank ``g`` in line frame ``n``
for every ``n >= 1`` with ``n mod 8 = g``. It evaluates the aperture of frame
``n + 1`` and reads one window word for each pair, and the new inside bits
and weights apply to the reads of frame ``n + 1`` and after, until the next
refresh of that bank. Frame 0 refreshes nothing. The line start clears every
inside bit, so no pair uses the aperture or weight of the previous line, and
bank ``g`` joins the sum from frame ``g + 1`` (bank 0 from frame 9).
With ``L = 16`` no pair can be read before frame 16, so nothing is lost.

The window memory holds points ``2j`` (bits 11:0) and ``2j + 1`` (bits 23:12)
in word ``j``. APB reads and writes single points, and a write is a
read-modify-write of its word, done in slots that the engine leaves free.
A write during a line takes effect at the next refresh of each pair. Which
pairs of the current line see it is free.

Apodization, reduction and cascade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight registers of all 128 pairs and the eight 13x12 multipliers sit in
``rbf_apodize`` at the corner. The product ``x w`` of an unmasked pair is a
25-bit signed number, kept at full width. In every slot the eight lanes work
on the same beam, so one 8-input adder tree (``rbf_reduce``), shared in time,
adds the products of the slot (a masked pair adds 0), and one 32-bit
accumulator sums the four slots of a beam. The beam sum is thus::

    sum(b, n) = sum over the unmasked pairs (b, c) of x(b, c) w(b, c)

``rbf_cascade`` registers ``psum_in`` at the pins in every cycle and takes it
only in the cycle in which the beam due in that slot expects it. If
``psum_in_valid`` is low then, or ``psum_in_beam`` differs from the beam or is
not below ``NUM_BEAMS``, the slice sends its own sum and sets
``STATUS.CASCADE_MISS``. A head slice (``CONTROL.HEAD``) ignores ``psum_in``
and never sets the bit. The slice never waits, so both latencies are fixed.
``psum_out_data`` is the 32-bit sum of the upstream and the local sum, and
``psum_out_data`` and ``psum_out_beam`` are zero in every cycle in which
``psum_out_valid`` is low.

Arithmetic
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample
     - 12-bit two's complement
   * - Focus term ``F``, start ``Y``
     - 11-bit unsigned, eighth samples
   * - Steering offset ``S``
     - 12-bit signed, eighth samples
   * - Total delay ``d``
     - 13-bit signed, eighth samples
   * - Interpolated sample ``x``
     - 13-bit signed, one fractional bit, nearest even
   * - Weight ``w``
     - unsigned 0.12
   * - Product
     - 25-bit signed, magnitude at most 4096 x 4095
   * - Beam sum, partial sum
     - 32-bit signed

The largest product magnitude is 16,773,120, so 128 of them lie within
-2,146,959,360 and +2,145,911,040 (from ``-4096 x 4095`` and
``4094 x 4095``), inside the 32-bit range, and no sum along the cascade can
overflow.

Fixed latencies
---------------

Cycle ``R`` is the cycle in which a bank sees the read address of a pair.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - R
     - address and chip enable at the bank
   * - R+1
     - access (218 ps, 240 ps with the 10% derate of the typical-only view),
       pair select, difference
   * - R+2
     - interpolation and rounding
   * - R+3
     - crossing to the corner
   * - R+4
     - apodization multiply
   * - R+5, R+6
     - adder tree
   * - R+7
     - accumulate (the single-cycle 32-bit loop)
   * - R+8
     - cascade add with the registered upstream sum
   * - R+9
     - ``psum_out`` at the port

The sum of beam ``b`` of frame ``n`` is at the port in cycle
``R(n, 4b + 3) + 9 = t + O + 25 n + 4 b + 22``: 9 cycles after the beam's
last read and 12 after its first, against the limit of 13. The upstream sum
is due at the ``psum_in`` pins two cycles earlier, so the partial sum takes
2 cycles from in to out, against 4, and each slice's frame offset is 2 cycles
times its position in the cascade. In the sustained four-beam workload
``psum_out`` carries one beam every four cycles, four per frame.

Control
-------

Per-line parameters
~~~~~~~~~~~~~~~~~~~

``FOCUS_START``, ``STEER``, ``ORIGIN``, ``COMMON_DELAY``, ``APERTURE_MIN`` and
``APERTURE_GROWTH`` are written into a shadow set. Writing 1 to
``COMMIT.PENDING`` arms the copy: at the next ``line_start`` the shadow set
is copied to the active set and the bit is cleared. A ``line_start`` with the
bit clear keeps the active set, so a line start in the middle of an update
never activates a half-written set. Reads return the shadow set.
``CONTROL`` and ``ELEMENT_BASE`` act directly. ``CONTROL.OFFSET`` is sampled
at each ``line_start``, and ``ELEMENT_BASE`` should only change between
lines, because which pairs see a change during a line is free.

Register access
~~~~~~~~~~~~~~~

``apb_clk`` clocks only the APB slave and its half of the handshake. The
registers live in the ``clk`` domain, and every access is passed to them by a
four-phase handshake on two levels, the request and the acknowledge. Each
crosses through a two-flop synchronizer without reset. The access words
(write bit, address and write data) are held while the request is high, and
the read data and error bit while the acknowledge is high.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``apb_clk`` side
     - ``clk`` side
   * - idle
     - request low, synchronized acknowledge low
     - acknowledge low
   * - request
     - the setup phase of an access raises the request with the held words
     -
   * - execute
     -
     - the synchronized request is high and the acknowledge low, and the
       access runs through its steps
   * - answer
     -
     - the acknowledge rises with the read data and the error bit
   * - finish
     - the synchronized acknowledge is high, ``apb_pready`` is high for one
       cycle with ``apb_prdata`` and ``apb_pslverr``, and the request falls
     -
   * - return
     -
     - the synchronized request is low, and the acknowledge falls
   * - idle
     - the next access starts once the synchronized acknowledge is low
     -

The slave starts an access in its setup phase (``apb_penable`` is not read),
and only from the idle phase and outside its reset, so the held words never
change under a high request. The acknowledge can be high only while the
synchronized request is high, and it falls whenever the request is low, in
reset or not.

The core starts an access when the synchronized request is high, the
acknowledge low, the core out of reset and every step of the access before
done. A register access takes a decode step, an execute step that sends the
write strobes, and a collect step that takes the read data, and the
acknowledge rises after the collect step. A window access waits for the window
memory in place of the collect step. It reads its word in a cycle that the
weight engine leaves free, and in the next cycle, its merge step, selects the
point that it reads or merges the point that it writes into the word. A write
then writes the merged word in the next free cycle. The acknowledge rises two
cycles after the merge step of a read or the memory write of a write. The
interface notes count the access times.

The core keeps a flag that the access in its steps is still wanted. The flag
is set at the start and clears when the synchronized request falls, as it
does after an APB reset. Such an access runs to its end without an answer,
so its answer can never complete a later access. The read data and the
error bit change only in the cycle in which the acknowledge rises, so the
slave never samples them while they change. An assertion in ``rbf_regs``
checks this.

Resets
------

Each reset is synchronized into its own domain, and the logic uses
synchronous reset on control state only, since the kit's scan flops have no
asynchronous reset. The core reset synchronizer has three stages, so the
stage that clears ``s_axis_tready`` and ``psum_out_valid`` has passed through
two flops even when the first one goes metastable. Those two port registers
load from the second stage, so they go low in the same cycle as the logic
enters reset. ``psum_out_valid`` also loads low while the third stage,
``rst``, is high, because a reset sampled at one edge only raises the second
stage again in the cycle in which ``rst`` clears the logic. Both therefore
rise no earlier than the logic leaves reset. The APB reset passes a two-flop synchronizer and the register ``apb_rst`` in the same
way.

Power-up
~~~~~~~~

At power-up both resets are low together with both clocks running, and
``rst_n`` must rise no earlier than 6 ``apb_clk`` cycles (60 ns) after
``apb_rst_n`` fell. After that point the two resets may rise in either order.

The handshake flops start unknown. The core must therefore stay in reset
until the request, cleared by the APB reset, has crossed, or it would take
an unknown request for an access and write unknown data into the registers.
At the specified clocks the figure follows from three steps:

- The APB reset takes hold at the third ``apb_clk`` edge after ``apb_rst_n``
  falls, or at the fourth when the first synchronizer stage goes metastable,
  and the request is cleared at the next edge, so at most 5 cycles (50 ns)
  after the fall.
- The core sees the low request after two ``clk`` edges, three with a
  metastable first stage, and clears its flag and the acknowledge at the
  next edge, at most 4 ns after the request falls.
- The core leaves reset at the third ``clk`` edge after ``rst_n`` rises, so no
  sooner than 2 ns after it.

Counted from the fall of ``apb_rst_n``, the cleared request has reached the
core by 54 ns, and with ``rst_n`` rising at 60 ns the core stays in reset
until 62 ns at least. The margin covers the bound of 1000 ps on the paths
between the clocks and from the reset pins.

Length of an APB reset
~~~~~~~~~~~~~~~~~~~~~~

Every APB reset, at power-up and later, must hold ``apb_rst_n`` low for at
least 5 ``apb_clk`` cycles. A shorter reset can clear the request while the
acknowledge of the dropped access is still in the slave's synchronizer, and
that stale acknowledge would then complete the next access with the dropped
one's answer.

The register ``apb_rst`` must be high at three consecutive ``apb_clk`` edges
r0, r1 and r2:

- the request is cleared at r0;
- the core lowers any acknowledge within 4 ns, less than one ``apb_clk``
  cycle, so the acknowledge is low at r1;
- the first synchronizer stage is low after r1 and the second after r2.

The first access can then start at r3, and its start and its finish see only
acknowledges sampled at r1 or later. A low pulse of 5 cycles at the pin is
sampled low at 5 edges, of which the first and the last can be lost to
metastability, which leaves the 3 that are needed. At power-up the same steps
make the unknown acknowledge known at the slave before its first access.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone (``rst_n`` low):

- clears the queues, the line state, every inside bit, the status bits,
  ``COMMIT`` and the registers ``CONTROL`` and ``ELEMENT_BASE``;
- keeps the shadow and active parameter sets and the window memory;
- holds ``s_axis_tready`` and ``psum_out_valid`` low and ignores ``psum_in``;
- answers an access that reaches the core during the reset with
  ``apb_pslverr``, read data 0 and no other effect;
- lets an access that its first cycle meets in the core's steps complete with
  its own answer when the access has already made its effect, that is a
  register access in its execute or collect step, a window read in its merge
  step or the cycle after, and a window write in the cycle of its memory
  write or the cycle after. Every other access that it meets completes with
  ``apb_pslverr`` and no effect, and one already acknowledged keeps its
  answer.

The interface notes give the outcome for each phase of an access. After the
reset the slice drops each channel's beats until its marked beat and sends
nothing until the next ``line_start``.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset alone (``apb_rst_n`` low) clears the request, ``apb_pready``,
``apb_pslverr`` and the slave's wait for an answer. The held words keep their
values, and the slave starts no access during the reset. The core keeps
running. An access in flight is never answered: it is either dropped before
the core executes it, or it executes in full and its answer is thrown away,
and which of the two is free. The next access, even one that starts in the
first ``apb_clk`` cycle after the reset, gets its own answer. The core starts
it once the steps of the dropped access are done.

Test
----

Scan has 32 chains, balanced to within one flop. They are stitched by
location after the first global placement, and stitched again once the clock
tree stands, so that neighbours in a chain share a leaf of the tree wherever
they can. A link between two leaves loses most of its natural hold margin at
FF to the timing derates on the branches, while a link within one leaf keeps
about 20 ps. ``scan_en`` drives the test enable of every
clock gate (``rbf_clock_gate``). In the ``shift`` mode both clocks run at
100 MHz from the tester and are timed together, and a chain that passes from
the ``apb_clk`` domain to the ``clk`` domain does so through a lockup latch.
No chain ends on a synchronizer's first stage. The RTL declares the scan
ports and ties ``scan_out`` low until the chains are stitched.

Both resets must follow every scan test before functional use, applied as
at power-up (Power-up), because the APB slave's handshake flops hold scan
data too. After a shift every flop holds scan data, ``line_start_previous``
of the line-start change included. The core reset clears the control state, and
``line_start_previous`` takes the pin's value during it. A core reset keeps
the parameter sets, which then hold scan data too, so they must be written
and committed again.

Physical plan
-------------

The outline is a 1.6:1 box whose north-east quarter is a notch for the
front-end deserializer's hard macro. The notch has no rows, a hard placement
blockage and routing blockages on every layer. Signals use M1 to M7, and M8
and M9 carry chip power.

- Upper arm (north-west quarter): banks 0 to 3 flush with the north edge,
  as two pairs facing each other across a logic channel, in orientations R0
  and MY, so ``rd_out`` faces the lanes below.
- Lower arm (south-east quarter): banks 4 to 7 flush with the south edge in
  the same pairs, in MX and R180, so ``rd_out`` faces north.
- Corner (south-west quarter): apodization, reduction and accumulator at the
  inner corner of the L, the cascade beside them with ``psum_in`` from the
  west edge, the sequencer, registers, weight engine and window memory toward
  the south edge, and the APB slave at the south edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_*``
     - the notch's inner edges
   * - ``psum_in_*``
     - west edge, corner quarter
   * - ``psum_out_*``
     - east edge, above the lower-arm banks
   * - ``apb_*``, ``line_start``, ``clk``, ``rst_n``, ``apb_clk``,
       ``apb_rst_n``
     - south edge, corner quarter
   * - ``scan_*``
     - north edge of the upper arm

The die follows from the synthesized cell area and the macros at 52% starting
utilization of the L-shaped core, and no quarter starts above 60%. The
design is flat, so no timing across a hierarchy is needed.

At RTL freeze the netlist holds 8,161 um2 of cells (16,745 flops, with
1,221 um2 more once the scan flops are swapped in) and 5,706 um2 of macros.
At 52% these need an L-shaped core of 29,015 um2, three quarters of a 1.6:1
box. An arm must hold four banks (16.72 um wide on a 16.85 um pitch), two
channels of 20 um between the pairs, a 14 um strip for taps and a 2.16 um
halo, and the box height is snapped so that the banks on both flush edges
start on M4 tracks. That gives a core box of 250.56 x 156.60 um with a margin
of 2.16 um by 1.08 um round it, so the die is 254.88 x 158.76 um
(40,465 um2) with the notch from (127.44, 79.38) to the north-east corner.
Each quarter is then 125.3 x 78.3 um, and the L-shaped core of 29,428 um2
starts at 51.3%.

We froze this outline with the RTL, because chip integration plans the
front-end macro and the cascade around it. The floorplan takes the die, the
core box and the notch corner as fixed figures, and a later netlist only
changes how full the outline starts. The floorplan and its checks accept a
start between 48% and 56% of the L-shaped core at placement. Above 56%, the
clock tree and the repairs, which added 7 to 10 points in the runs so far,
would take the fullest quarter past the 60% at which the bank channels still
routed. Below 48%, more than a tenth of the rows would stand empty, and the
outline should be derived again rather than kept.

The stream pins lie on the notch's inner edges, on M4 along the west edge and
M5 along the south edge, four tracks apart and on their layer's tracks. A pin
that would come within one track of the grid's M5 straps, or on M4 of the via
pads where those straps meet the rails, moves on by a track. No later stage
moves a pin, and the floorplan check holds the placed and the final layout to
the floorplan's pin list.

Spare cells
-----------

A slice is hardened inside the imaging SoC, so a fault found after the masks
are made is mended in metal where it can be. Such a change keeps the base
layers (wells, implants, poly, and every cell and its place) and can only
rewire cells that the layout already holds. The spare-cell base of release
1.4 is the derivative's source, unchanged, laid out again with clusters of
spare cells, and the line-start change (`Line-start pulses`_) is the first
change made with them. The settings are in ``flow/spare_base.tcl``, and the
placement stage runs ``flow/spares.tcl`` after global placement.

Cluster content
~~~~~~~~~~~~~~~

We sized a cluster for the changes that the slice is likely to need: a term
in a decode, a register bit with a load mux, and a delay for setup or hold
repair. A metal-only change cannot add a buffer, so the delay cells must be
in place beforehand. The library has no 2:1 mux cell, so an AO22 with one of
the cluster's inverters on the select serves as one. Every spare is an RVT
cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``SDFHx1``
     - 2
     - register bit (scan flop)
   * - ``AO22x1``
     - 1
     - load mux, with an ``INVx1`` on the select
   * - ``NAND2xp5``, ``NOR2xp33``, ``AND2x2``, ``OR2x2``
     - 1 each
     - decode term
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - decode term of three inputs
   * - ``INVx1``
     - 2
     - polarity, mux select
   * - ``BUFx4``
     - 1
     - setup repair
   * - ``HB1xp67``
     - 2
     - hold repair (delay cell)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ties for the unused inputs

The 16 cells of a cluster stand side by side in two neighbouring rows, each
row about half their total width long.

Count and grid
~~~~~~~~~~~~~~

We place one cluster for about every 30 x 30 um of the L-shaped core
(``spare_pitch``), so that a change finds spares within about 25 um of the
logic that it mends. The core of 29,428 um2 holds about 33 such squares. The
trial placement of the base gave 35 clusters of 16 cells, 560 cells in all,
about 1% of the 53,109 placed cells of the release 1.3 layout.

The grid is laid from the floorplan. A grid from the core's corner would put
the columns nearest the channel of banks 0 and 1 inside the banks, and leave
that channel, which holds the bank read stages and SRAM input hold paths of
lanes 0 and 1, about 56 um from a cluster.

- Columns stand in the four channels between the banks, at x = 28.9 and
  82.6 um in the upper arm and x = 172.1 and 225.8 um in the lower arm.
- The gap between two neighbouring channels is cut into equal parts about one
  pitch wide, with a column at each cut, so channels more than 1.5 pitches
  apart get a column between them.
- One more column stands halfway between the core edge and the outer channel
  on each side where that gap exceeds 0.75 pitch.
- Rows cut the height of each arm into equal bands about one pitch high, with
  a grid point in the middle of each band: five over the full core height
  west of the notch, and three over the lower arm under it.
- A grid point inside a macro is dropped.

Each grid point takes the free span of two rows within 6 um of it
(``spare_search``) that overlaps the least cell area of global placement, the
nearer span winning between equals. A site is free when no fixed cell, macro
halo or hard blockage covers it. The grid points between banks 1 and 2 and
between banks 5 and 6 have no free span and get no cluster.

The clusters are placed after global placement and fixed there, before the
scan stitch and the clock tree, so the stitch and the tree builder take the
spare flops like any other flop. They are not legalized on their own. While
the bank-channel keep-outs stand the legalizer takes every blockage as hard
and would push the lanes' read stages out of the channels, so the stage's one
detailed placement legalizes the other cells around the clusters.

Ties and flops
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Connection
   * - inputs of ``AND2x2`` and ``NAND2xp5``
     - the cluster's ``TIEHIx1``
   * - inputs of every other spare gate
     - the cluster's ``TIELOx1``
   * - outputs of the spare gates
     - open
   * - flop ``CLK``
     - ``clk`` on the free-running tree, never behind a clock gate
   * - flop ``D``
     - the cluster's ``TIELOx1``
   * - flop ``SE``
     - ``scan_en``
   * - flop ``SI`` and output
     - the scan chain

The spare gates, the tie cells and their nets are ``dont_touch``, so no
repair stage sizes, moves or removes them. A change that takes a spare flop
finds it on the free-running tree and needs no enable rewired. The spare
flops are stitched into the 32 chains, which stay within one flop of each
other. With ``D`` low a spare flop is a constant register that feeds only
the scan path. The 70 spare flops take 85 uW of clock power on the sustained
workload, 1.22 uW a flop, in the base's sign-off run
(``runs/spares_base.rst``).

RTL freeze
----------

The RTL was frozen at commit 8ed5de8, after the first full pass through
sign-off. Later RTL changes need a reason from a report, a review or a
failing test.

Changes in release 1.1
----------------------

Release 1.1 changes the register handshake and nothing else. It is made as a
layout change (ECO) on the release 1.0 database. The RTL change is kept as
patches in ``eco/handshake``, which the flow applies to a copy of the frozen
sources, and the cones of the changed registers are placed into the routed
release 1.0 layout. Every register keeps its release 1.0 name, because the
layout change finds registers by name, so ``request_toggle`` and
``acknowledge_toggle`` are now levels and ``busy`` is the flag of a wanted
access. No flop was added or removed.

Release 1.0 behaved differently in these points:

- The handshake ran on toggles without reset, and the core reset copied the
  synchronized request into the acknowledge. In a four-state simulation both
  stayed unknown, and the first APB access returned an unknown
  ``apb_pready``.
- The two resets could rise in any order.
- A back-to-back register access took 5 ``apb_clk`` cycles.
- Every access that a core reset met before the core answered completed with
  ``apb_pslverr``, and whether its write took effect was free.
- After an APB reset the slave started an access once the synchronized
  acknowledge equalled its request, so a reset of one cycle could let a
  dropped access answer the next one.

The 1.1 GHz grade
-----------------

The grade is the slice of release 1.1 built for a front end that samples at
44 MSPS. Function, registers and handshake are unchanged, and every figure
counted in ``clk`` cycles keeps its count, so a chip can take either grade's
views without a change to its floorplan or its frame offsets. Only the period
of ``clk`` changes, and with it every figure in time. The grade is a full
implementation of the release 1.1 source at 0.909 ns on the floorplan, pins,
macro places and power grid of release 1.0. Its targets are the grade's
limits (``signoff/siamang_rbf_1100mhz.limits.toml``).

Clock and sample rate
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - ``clk`` period
     - 1.000 ns
     - 0.909 ns
   * - Sample time (25 ``clk`` cycles)
     - 25.00 ns
     - 22.73 ns
   * - Sample rate
     - 40 MSPS
     - 44 MSPS
   * - ``apb_clk``, and ``clk`` cycles in one of its cycles
     - 100 MHz, 10
     - 100 MHz, 11
   * - Shift mode
     - 100 MHz
     - 100 MHz

Uncertainty (30 ps setup, 10 ps hold), the 5% OCV and the corners are those
of 1.0 GHz. Every slice of a chip runs on one clock, so a chip at 1.1 GHz
takes the grade's views for all four slices.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Latency
     - Cycles
     - 1.0 GHz
     - 1.1 GHz
   * - Partial sum in to out
     - 2
     - 2.00 ns
     - 1.82 ns
   * - Bank read to the beam's sum at ``psum_out``, from its first read
     - 12
     - 12.00 ns
     - 10.91 ns
   * - The same from the beam's last read
     - 9
     - 9.00 ns
     - 8.18 ns
   * - Frame offset per cascade position
     - 2
     - 2.00 ns
     - 1.82 ns

The limits stay in cycles (4 and 13). The grade's limits pin the partial sum
at exactly 2 cycles. A slice that took 3 would be a cycle out of step with
the frame offsets of release 1.1 (2 cycles per position), so the next slice
would take ``psum_in`` a cycle before the sum arrived and drop it. The bank
read to output latency must equal that of release 1.1 on the final netlist.

History and delay window
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Samples
     - At 40 MSPS
     - At 44 MSPS
   * - History per channel
     - 256
     - 6.40 us
     - 5.82 us
   * - Delay window (0 to 1879 eighth samples)
     - 0 to 234.875
     - 0 to 5.87 us
     - 0 to 5.34 us
   * - Fixed latency ``L``
     - 16
     - 400 ns
     - 364 ns
   * - Longest line
     - 16,382 frames
     - 409.6 us
     - 372.3 us

The banks hold 256 samples in either grade, so the history and the delay
window are the same in samples and 9% shorter in time at 44 MSPS. A pair
whose total delay lies between 5.34 us and 5.87 us is inside the window at
40 MSPS and masked in the grade. A delay of 5.6 us, for example, is 224
samples at 40 MSPS and 246.4 samples at 44 MSPS. Keeping 6.4 us would need
282 samples, more than a bank holds, and the banks and the outline are fixed.

Port budgets
~~~~~~~~~~~~

The port budgets keep their time in the grade. The table gives the period
less the budget, which is what the logic behind the port has before the
30 ps setup uncertainty and the register's setup time come off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left at 1.0 GHz
     - Left at 1.1 GHz
   * - ``s_axis_tvalid``, ``s_axis_tdata``, ``s_axis_tdest`` in,
       ``s_axis_tready`` out
     - 500 ps
     - 500 ps (50%)
     - 409 ps (45.0%)
   * - ``psum_in_*`` in
     - 400 ps
     - 600 ps (60%)
     - 509 ps (56.0%)
   * - ``psum_out_*`` out
     - 400 ps
     - 600 ps (60%)
     - 509 ps (56.0%)
   * - ``line_start`` in
     - 550 ps
     - 450 ps (45%)
     - 359 ps (39.5%)
   * - ``scan_in`` in, ``scan_out`` out, functional mode
     - 500 ps
     - 500 ps (50%)
     - 409 ps (45.0%)
   * - ``apb_p*`` in and out, on ``apb_clk``
     - 4 ns
     - 6 ns (60%)
     - 6 ns (60%)

We do not scale the budgets with the period, because they stand for the time
spent outside the block. The deserializer's output delay, the wire from the
transmit sequencer and the wire between two slices do not get faster with the
clock. The logic behind every ``clk`` port therefore loses 91 ps. Each
``clk`` port has a register at the pin, which keeps that logic short. The
ingress is the tightest. Its worst path (``s_axis_tdest`` to the one-hot
channel select) had +101 ps in the release 1.1 sign-off, which leaves about
+10 ps at 0.909 ns before any repair.

Bank read stage
~~~~~~~~~~~~~~~

In cycle R+1 the bank's access, the pair select and the 13-bit difference
reach the blend registers of the lane. The stage cannot be split without a
cycle of bank path latency, which the grade may not add, so the access that
it tolerates follows from the period. The release 1.1 sign-off timed it with
+130 ps at 1.0 GHz, with the typical view's 218 ps access derated by 10% to
240 ps. We take the rest of the stage from that figure and keep it at
0.909 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.1 GHz
   * - Period less the setup uncertainty
     - 1000 - 30 = 970 ps
     - 909 - 30 = 879 ps
   * - Rest of the stage, with the 5% OCV
     - 970 - 130 - 240 = 600 ps
     - 600 ps
   * - Access that the stage tolerates
     - 970 - 600 = 370 ps
     - 879 - 600 = 279 ps
   * - Slack at the derated 240 ps
     - +130 ps
     - 879 - 600 - 240 = +39 ps

The rest of the stage is the SRAM's clock arrival against that of the blend
registers, the one-hot select, the subtraction and the registers' setup
time, all with the 5% late derate on every cell and net (about 570 ps
without it). At 0.909 ns the stage takes an access of up to about 279 ps,
16% above the derated typical figure and 28% above the typical 218 ps,
where at 1.0 GHz it took about 370 ps. A slow-corner SRAM view whose access,
as timed, exceeds about 279 ps would fail the stage. Its logic after the
SRAM therefore stays as it is. The slacks, the rest of the stage and the
access that it tolerates rest on the typical-only SRAM view and are
estimates.

Register clock and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_clk`` stays at 100 MHz and asynchronous, so one of its cycles spans 11
``clk`` cycles (10 ns over 0.909 ns) against 10, with a phase that drifts.
The bound on the paths between the clocks and from the reset pins is one
core period, now 909 ps. The handshake needs no ratio of the clocks, but
the reset rules count ``clk`` edges within a limit in ``apb_clk`` cycles, so
we work them again at 0.909 ns with the steps of `Power-up`_ and `Length of
an APB reset`_.

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0 GHz
     - 1.1 GHz
   * - Request cleared, at most 5 ``apb_clk`` cycles after the fall of
       ``apb_rst_n``
     - 50 ns
     - 50 ns
   * - The core clears its flag and the acknowledge, at most 4 ``clk``
       cycles after the request falls
     - 4.00 ns
     - 3.64 ns
   * - Cleared request at the core, after the fall of ``apb_rst_n``
     - 54 ns
     - 53.64 ns
   * - Core in reset after ``rst_n`` rises at 60 ns, at least 2 ``clk``
       cycles
     - until 62 ns
     - until 61.82 ns
   * - Margin between the two
     - 8 ns
     - 8.18 ns

The margin covers the bound of 909 ps. With ``rst_n`` rising after 5 cycles
(50 ns) the core would leave reset as early as 51.82 ns, before the request
has reached it, so the power-up rule stays at 6 ``apb_clk`` cycles (60 ns,
66 ``clk`` cycles in the grade).

For the length of an APB reset, the core lowers any acknowledge within 4
``clk`` cycles after the cleared request reaches it, 3.64 ns. With the bound
of 909 ps on the way in and on the way back the acknowledge is low at the
slave's first stage within 5.5 ns, still less than one ``apb_clk`` cycle, so
it is low at r1 as before. The other steps count ``apb_clk`` edges only, and
every APB reset still lasts at least 5 ``apb_clk`` cycles.

The access times of the interface notes still hold. A register access is
acknowledged at most 7 ``clk`` cycles (6.4 ns) after its request rises, in
the second ``apb_clk`` cycle as at 1.0 GHz, so it takes 5 cycles from idle
and 6 back-to-back. A window access is acknowledged 8 to 27 ``clk`` cycles
after its request (7.3 to 24.5 ns), earlier in time than at 1.0 GHz, so the
slave takes its acknowledge at the same ``apb_clk`` edge or an earlier one
and no window access exceeds the range given there. Rules counted in
``clk`` cycles, such as the shortest core reset with a defined outcome in the
interface notes, keep their counts and are shorter in time.

SRAM power and other targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM power of the specification (1.5 mW a bank, 0.3 mW the window
memory) is taken at 1.0 GHz. The schedule is the same in cycles in the
grade, so every SRAM makes 1.1 times as many accesses a second, and at a
fixed energy per access its power grows in the same ratio::

    bank      1.5 mW x 1.1 = 1.65 mW
    window    0.3 mW x 1.1 = 0.33 mW

The nine macros then take 13.53 mW against 12.30 mW. Scaling the whole
figure treats it all as access power, which errs high by whatever leakage it
holds. The static IR-drop limit stays 3% per rail, and the grade's power and
IR drop, which rest on these stated figures, are estimates.

The other targets are those of release 1.1: SLVT on at most 35% of
instances, at most 24 sinks per core register, the worst SS paths of the
lane stages within 25% of the period (227 ps in the grade), a start between
48% and 56% of the L-shaped core, and the outline frozen at RTL freeze.

The low-power derivative
------------------------

The derivative is release 1.1 at 1.0 GHz with its SRAM clocks gated and
with clock gates on the registers that have a load enable in the RTL. It is
a full implementation of the patched source on release 1.0's floorplan,
pins, macro places and grid, with release 1.1's limits (the partial sum
latency pinned at exactly 2 cycles) and the power goals below.

Gated clocks
~~~~~~~~~~~~

Each SRAM wrapper (``rbf_bank_ram``, ``rbf_window_ram``) clocks its macro
through ``rbf_clock_gate u_clock_gate``, enabled by the wrapper's ``enable``,
which still drives ``ce_in``. Its new input ``test_enable`` is tied to
``scan_en``. The SRAM models and views do nothing on an edge with ``ce_in``
low, so the gate removes only edges without effect. A bank's enable is the
register ``bank_enable``. The window memory's is ``engine_read ||
access_read || access_write``, decoded in the same cycle, so its gating
check is an ordinary timed path.

Synthesis gates every load enable of 8 bits or more on the kit's ``ICGx1``,
with 8 to 64 flops behind a gate. The derivative's synthesis (48,354 cells)
holds 175 inferred gates for 2,396 bits (8 to 52 flops each), the 258 gates
that the RTL instantiates and the 9 wrapper gates. Without the upper bound
synthesis split the same bits over 392 gates of 4 to 8 flops, which put more
scan links between branches and needed more hold buffers
(``runs/lowpower_closure.rst``). Synthesis ties an inferred gate's test
enable low, and the layout's scan swap stage moves it to ``scan_en``, so
every gate is open in shift. The ``scan_en`` tree takes 16 loads a buffer
against 24 in the releases, because at 24 the first sign-off run of the
derivative (``signoff_lowpower_sram``) left 338 ps of slew on four of its
pins at SS against the 320 ps limit.

The release tree feeds each SRAM about 40 ps ahead of its registers, from
two levels above its nearest leaf buffer, and the bank read stage and SRAM
input hold rely on that. In the derivative the gate and the ``BUFx12f``
behind it (a lone ``ICGx1`` gives about 330 ps of slew on the 25 fF SRAM
pin at SS) take 89 to 93 ps at SS. The derivative hangs its nine wrapper
gates on a branch of their own, a ``BUFx16f`` beside the tree's root fed
from the clock port's net, since a gate hung inside the register tree
lengthens a net that the tree builder has balanced (``runs/sram_branch.rst``).
Its tree then has 32.1 ps of skew at SS, and its SRAM clocks lead their
registers by 27.0 to 50.0 ps at SS and 8.0 to 27.3 ps at FF. The bank read
stage keeps at least 105.7 ps at SS (131.5 ps in release 1.1) and the SRAM
inputs at least 18.5 ps of hold at FF, with 469 hold buffers on them.

What stays the same
~~~~~~~~~~~~~~~~~~~

- Ports, pins, pin order and outline, held by the sign-off's ``[frozen]``
  table against the release 1.1 final DEF.
- Four beam sums a sample time, partial sum in to out in 2 cycles, and
  register and window accesses as in release 1.1 (bench of the
  derivative's sign-off). Bank read to output must stay at 12 cycles
  from the first read, which the latency check measures on the final
  netlist.
- Timing, fan-out, SLVT share, balance, utilization and IR limits.

Power
~~~~~

===========================================  ===========  =====================
Part                                         Release 1.1  Derivative target
===========================================  ===========  =====================
SRAMs, from their views                      25.42 mW     7.8 to 8.7 mW (model)
SRAMs, stated power                          12.30 mW     12.30 mW
Sequential, clock network and combinational  16.81 mW     at most 14.0 mW
Total (``power_mw``)                         54.52 mW     at most 35.0 mW
===========================================  ===========  =====================

The SRAM views charge 1.345 pJ on every clock edge, rise and fall, whatever
``ce_in`` is, so a macro clocked in every cycle takes 2.69 mW. Leakage and
pin switching (1.19 mW for the nine) do not follow the clock. The workload's
lines start with a narrow aperture, so a bank is enabled in 26% to 30% of
the cycles and the window memory in 39%. The SRAMs then take
8 x 2.69 x (0.26 to 0.30) + 2.69 x 0.39 + 1.19 = 7.8 to 8.7 mW, and the
total follows as 8.7 + 12.3 + 14.0 = 35.0 mW. The SRAM gates alone would
leave about 37.4 mW. The 3,531 flops of release 1.1 that are clocked in
every cycle and change in under 1% of them take 4.16 mW. At full aperture a
bank is enabled in 17 of 25 cycles and the banks alone take
8 x 2.69 x 0.68 = 14.6 mW, so a long line saves less than the workload.

Every SRAM power figure rests on views that charge a full clock energy on
every edge. A real macro spends less with its chip enable low, so that part
of the saving is a model figure. The standard cells' figure does not rest on
these views, and it is a goal of the sign-off configuration. Power comes
from the sign-off power check on the workload at the typical corner.

The derivative's sign-off inside ``make signoff`` on a clean clone of
release 1.3 (``runs/lowpower_signoff.rst``) gave, beside release 1.1 in the
same run:

===================================  ===============  ===============
Figure                               Release 1.1      Derivative
===================================  ===============  ===============
Total power                          54.52 mW         34.00 mW
Standard cells                       16.81 mW         13.43 mW
SRAMs, from their views              25.42 mW         8.27 mW (model)
Setup slack at SS, hold slack at FF  +49.0 ps, +9.0   +42.1 ps, +5.1
Synthesized cells, cell area         50,389,          48,345,
                                     9,741.2 um2      9,623.7 um2
Hold buffers                         714              580
===================================  ===============  ===============

The SRAMs' part (8.27 mW) falls within the 7.8 to 8.7 mW derived above.

Registers left ungated
~~~~~~~~~~~~~~~~~~~~~~

Of the 3,531 quiet flops of release 1.1 (``runs/quiet_registers_1_1.rst``),
2,387 (2.80 mW) already have a load enable in the netlist and 1,144
(1.36 mW) are loaded in every cycle. The RTL patch adds no register enable,
because four of the largest groups already have one that synthesis gates.

==============================  =====  ============================================
Group                           Flops  Load enable
==============================  =====  ============================================
``u_focus.error_state``         606    in the RTL, gated
``written`` of each lane        416    in the RTL, gated
``u_ingress.beat_count``        384    in the RTL, gated
``u_focus.focus_state``         352    one per half, of 6 and 5 bits, not gated
``u_regs.steer_select``         128    none, decoded from ``address_copy`` each cycle
``state_load`` of each lane     128    none, loaded with ``restart`` each cycle
``u_aperture.inside_aperture``  128    in the RTL, gated
==============================  =====  ============================================

Joining the halves of ``focus_state`` would need new logic, and no existing
signal says when ``state_load`` loads. ``steer_select`` was left as it is,
because every enable added to the RTL gives a mutant that the bench cannot
catch (design review, P4).

The compact derivative
----------------------

The imaging SoC's next floorplan puts the four front-end deserializers in a
row north of the cascade instead of one in each slice's notch, so the slice
is wanted there as a plain rectangle, as small as it closes. The compact
derivative recovers that area. It keeps the function, clocks and latencies
of release 1.4's line-start change and is a full implementation of its
source in a rectangle at 65% starting utilization. The 65% and the
rectangle are the compact's own targets, as 1.1 GHz is the grade's.
Releases 1.0 to 1.4 keep the L, the 52% start, the band of 48% to 56% and
their floorplan checks (design review, C1).

Source and targets
~~~~~~~~~~~~~~~~~~

- The source is the release 1.0 RTL with the handshake, low-power and
  line-start patches applied to a copy in that order, as for the line-start
  change. There is no new RTL, and ``line_start_previous`` is synthesized
  like every other register instead of being taken from spares.
- Synthesis is the derivative's, with its clock gating (`Gated clocks`_).
- Clock, uncertainties, OCV, corners, modes and port budgets are those of
  release 1.1.
- The latencies are release 1.1's. The partial sum takes exactly 2 cycles
  from in to out, and bank read to output takes 12 cycles from the first
  read.
- A held ``line_start`` pulse is one line start (`Line-start pulses`_). The
  integration notes give the layouts that a compact slice can share a
  cascade with.

Outline
~~~~~~~

The banks flush with the north and the south edge must both start on M4
tracks, so the core height is 1.08 um plus a whole number of 2.16 um steps.
We fix it at 119.88 um (1.08 um plus 55 steps), which gives a die of about
1.6:1. The width follows from the compact's own synthesis. The cells after
the scan swap, the spare clusters and the macros fill 65% of the core, and
the width is snapped up to 0.432 um (8 sites, the common step of sites and
M5 tracks). The die margins are release 1.0's, 2.16 um at the sides and
1.08 um at the top and bottom. The floorplan stage of ``make compact`` at
commit 811c35c (``build/pnr_compact/logs/1_floorplan.log``) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells, with 16,746 flops
     - 8,026.9 um2
   * - Growth when the scan flops are swapped in
     - 1,220.8 um2
   * - Macros
     - 5,705.7 um2
   * - Spare cells, 34 clusters estimated
     - 59.0 um2
   * - Core
     - 192.672 x 119.880 um, 23,097.5 um2
   * - Starting utilization
     - 65.0%
   * - Die
     - 196.992 x 122.040 um, 24,040.9 um2

The die must be at most 24,600 um2, which leaves 2.3% for a larger netlist.
A larger netlist widens the die and keeps the start at 65%, and the
floorplan stops when the start falls outside 63% to 67%. The die is 21%
smaller than the L (30,349 um2). At 52% the same netlist would need about
30,000 um2, so the whole saving comes from the higher start.

Floorplan
~~~~~~~~~

The floorplan follows the data flow from the banks to the middle of the
die.

- Banks 0 to 3 are flush with the north edge and banks 4 to 7 with the
  south edge. Each row is two facing pairs, one flush with the west edge and
  one with the east edge, with a 20 um logic channel between the banks of a
  pair.
- The north row is in MY, R0, MY, R0 and the south row in R180, MX, R180,
  MX, so every ``rd_out`` faces the middle band. The band is 35.88 um high
  between the bank rows and 33.72 um clear of their halos.
- Between the pairs of each row is a gap of 85.4 um. The north gap holds the
  ingress under the stream pins, and the south gap the control.
- The window memory is flush with the south edge in the south gap, in R0 so
  that its pins face west, with its east edge 18.36 um from the gap's east
  end.
- Apodization, reduction with the accumulator, and the cascade sit in the
  middle band at its centre, equally far from the eight banks, and run west
  to east from ``psum_in`` to ``psum_out``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``s_axis_*``
     - north, west half of the north gap
   * - ``scan_*``
     - north, east half of the north gap
   * - ``psum_in_*``
     - west, in the middle band
   * - ``psum_out_*``
     - east, in the middle band
   * - ``apb_*``, ``line_start``, ``rst_n``, ``apb_clk``, ``apb_rst_n``
     - south, west of the clock pin
   * - ``clk``
     - south, at the die's centre

Density by region
~~~~~~~~~~~~~~~~~

The L's rule of at most 60% a quarter does not carry over, so we budget the
regions of the rectangle from the compact's synthesis. ``python3
scripts/unit_area.py build/compact/syn/siamang_rbf.v`` gives each unit's
cell area, attributing every gate to the unit of the nearest register that
it feeds. We add the scan growth at 0.073 um2 a flop (1,220.8 um2 over
16,746 flops). We split the lanes with the same attribution, by register
name within the lane, outside the script. The stages of cycles R to R+2 (bank address, sample registers, pair
select, blend and interpolation) take about 100 um2 a lane and stand by the
bank in its channel. The rest of the lane (focus generator, steering and
written counts, about 360 um2) goes into the middle band. A region's density
is its cell area over its area less the macros in it, as the placement
report gives it (``build/pnr_compact/reports/4_place_utilization.rpt``).

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Units
     - Budget
     - Placed
   * - Each of the four bank channels
     - 845.4 um2
     - stages R to R+2 of its two lanes
     - about 205 um2, 24% (keep-out cap 60%)
     - 30.4% to 31.9%
   * - North gap
     - 3,587.1 um2
     - ingress
     - 1,980.5 um2, 55.2%
     - 59.5%
   * - South gap
     - 3,587.1 um2, 87.8 um2 of window memory
     - registers, sequencer, weight engine, window memory, APB slave, reset
       synchronizers
     - 2,033.6 um2, 58.1%
     - 57.6%
   * - Middle band
     - 6,913.1 um2
     - apodization, reduction, accumulator, cascade, rest of the lanes
     - 4,387.3 um2, 63.5%
     - 61.5%
   * - Core
     - 23,097.5 um2
     - all, with the macros
     - 65.0%
     - 65.7%

Placement put the north gap and the channels 4 to 8 points over their
budgets and the middle band 2 points under, with no region above 61.5%. The
175 clock gates that synthesis inferred carry its names, not their unit's, so
the script lists them with their enable logic and the two reset registers
as ``top`` (103.4 um2), and the budget leaves them out. They are placed beside
the registers that they gate.

Power grid
~~~~~~~~~~

The grid is release 1.0's, with the same rails and straps laid on the
rectangle. The banks keep 1.5 mW and the window memory 0.3 mW, and the
logic is the line-start change's, while the core shrinks from the L's
29,428 um2 to 23,097.5 um2, so the power density rises by about a quarter
(1.27 times). Scaling release 1.4's figure of 0.89% (6.2 mV) by that ratio
gives a static IR drop of about 1.1% (7.9 mV) against the 3% limit. This is
an estimate, and the sign-off figure of the compact is in the README's
table.

Spare grid
~~~~~~~~~~

The clusters have the spare-cell base's mix, ties, ``dont_touch`` and
scan chains (`Spare cells`_), on a grid laid from the rectangle's
floorplan at a pitch of 26 um. The L's 30 um would give the rectangle only
24 clusters, about 0.8% of the cells, against the base's 1%.

- Rows cut the core height into five bands of about one pitch.
- Columns stand in the four bank channels, one column serving the north
  and the south channel of each pair, and at the centre of the gap between
  the pairs. Two more columns divide the span from each channel column to
  the centre, and one more stands outside each pair.
- A grid point inside a macro is dropped.

The floorplan counts 34 clusters into its area, one for each square of the
pitch. Four of the nine columns (x = 15.6, 52.1, 144.8 and 181.4 um) cross
banks in both rows and keep only their point in the middle band, so the
grid has 29 points. Placement laid 29 clusters of 16 cells, 464 cells or
about 0.9% of the 54,524 placed instances
(``build/pnr_compact/logs/4_place.log``).

Clock tree
~~~~~~~~~~

The compact's own target is a skew of at most 31.0 ps at SS, release 1.1's
figure. Its SRAM entries hang on a branch of their own, as in the derivative
(`Gated clocks`_), so the register tree is the builder's. The released
layout has 23.2 ps of skew at SS, its registers clocked at 207.3 to
230.5 ps (``check-clock``), and its SRAM clocks lead their registers by
21.0 to 56.1 ps at SS. Hold buffers are traced by class and cause as in the
releases: the released layout has 1,455, 489 of them on the SRAM inputs
(``make compact-hold-report``).

Spare flops on the tree
~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are clocked as in the spare-cell base. Each cluster is placed
after global placement, before the tree, among functional registers, and its
two flops are scan flops on the free-running ``clk`` in the 32 chains. The
tree builder then takes them into ordinary leaf nets, with no branch, level
or leaf buffer of their own. We keep that because the base's tree showed
that the spare flops did not cause its skew step: every one lay within
3.2 um of a functional register, 64 of the 70 shared a leaf with functional
registers, and none added a level or a branch. The step came from the SRAM
clock entries, which the tree stage then hung inside the balanced tree
(runs/spares_base.rst, Cause of the skew step), and which now hang on a
branch of their own.

The compact's tree is traced by region (``make compact-tree-levels``) before
its skew target is judged. With the entries on their branch, the mean
latencies of its earliest and latest regions differ by 0.6 ps.
