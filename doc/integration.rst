Siamang-RBF integration notes
=============================

Four slices form the receive beamformer of a 128-element probe. Slice ``k``
(0 to 3) takes elements ``32k`` to ``32k + 31``, and its ``psum_out`` feeds
the ``psum_in`` of slice ``k + 1``. The last slice's ``psum_out`` carries the
four beam sums of every sample time to the imaging pipeline. This note lists
what the chip must provide so that the cascade keeps its fixed latencies.

Cascade set-up
--------------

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

The partial sum takes two cycles from ``psum_in`` to ``psum_out``, so each
slice runs two cycles after the one before it. The ``psum_out`` of slice
``k`` must reach the ``psum_in`` pins of slice ``k + 1`` in the same cycle,
within the 400 ps output and 400 ps input budgets. Every slice must get the
same ``COMMON_DELAY``, ``APERTURE_MIN``, ``APERTURE_GROWTH``, ``ORIGIN`` and
window, since the aperture and the depth count are global quantities.

The sum of beam ``b`` of frame ``n`` leaves the last slice in cycle
``t + 6 + 25n + 4b + 22``, where ``t`` is the cycle in which ``line_start``
was high at the pins.

Line start
----------

- ``line_start`` is a one-cycle strobe in the ``clk`` domain, at the
  transmit, and must reach every slice in the same cycle.
- Successive line starts must be a whole number of 25-cycle frames apart,
  as the transmit is locked to the 40 MHz sample clock. An off-grid line
  start re-phases the grid, cuts the current frame and sets
  ``STATUS.OFF_GRID``.
- Per-line parameters are written into the shadow set of every slice during
  the previous line, then ``COMMIT`` is written in every slice, all within
  one line. A slice whose commit is not armed at a line start keeps its old
  set for the whole line.

Deserializer stream
-------------------

- The deserializer restarts every channel's beat grid at the transmit and
  sets TDATA bit 60 on the first beat of each channel in the line. That beat
  carries the line-relative samples 0 to 4.
- Beat ``b`` of a channel carries samples ``4b`` to ``4b + 4``. It must not
  be offered before frame ``4b + 4`` of the line (when its last sample has
  been taken), and it should be offered within five frames after that, so
  that the fixed latency ``L`` of 16 samples covers it.
- On average the stream must carry one beat per bank and frame (32 beats per
  100 cycles). The skid buffer and the five-beat queues absorb a round of
  all 32 channels in any order. A burst that fills a queue stalls the stream
  through ``s_axis_tready``.
- A marked beat must arrive at least 35 cycles after the ``line_start`` of
  its line. The first beat is complete only four sample times (100 cycles)
  after the transmit, so a deserializer that keeps the rule above always
  meets this one.

Resets
------

- ``rst_n`` and ``apb_rst_n`` are asynchronous at the pins and synchronized
  inside. ``clk`` must run while ``rst_n`` is low for at least four cycles.
- A core reset alone stops the slice's output until the next line start.
  The slices after it see missing upstream sums, send their own sums and set
  ``STATUS.CASCADE_MISS`` until then.
- Configuration registers (``CONTROL``, ``ELEMENT_BASE``) and ``COMMIT`` are
  cleared by a core reset and must be written again before the next line.
  The parameter sets and the window are kept.
- An APB reset alone does not disturb the data path.

Clocks and test
---------------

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

``scan_en`` selects shift on all 32 chains and opens every clock gate.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``.

Physical
--------

The block is L-shaped. The abstract LEF describes the outline as a box with
the north-east quarter cut out, so that the deserializer's hard macro can be
placed in the notch. Signals stay on M1 to M7, so the chip may route M8 and
M9 over the block only for power. The block's supply pins are on M9.
The IR-drop limit of the requirements (3% per rail) covers the block's own
grid from its M9 pins, and the chip's share must be budgeted on top of it.
