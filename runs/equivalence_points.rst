Equivalence compare points
==========================

The sign-off's ``rtl`` check compares the final netlist with the RTL. In the
run ``signoff_pass`` it proved 51,418 of 52,167 compare points and left 749
to 20,000 random cycles. We looked for the points, their cause, and a way to
close them. Each run below was ``signoff run --only rtl`` on the same netlist,
except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``patience``
     - Undecided points
     - Seconds
   * - final netlist of ``signoff_pass``
     - 1 (default)
     - 749
     - 590
   * - final netlist of ``signoff_pass``
     - 2
     - 159
     - 561
   * - final netlist of ``signoff_pass``
     - 4
     - 159
     - 695
   * - synthesized netlist
     - 1
     - 816 of 52,077
     - 574
   * - synthesized netlist
     - 4
     - 158 of 52,077
     - 650
   * - synthesized netlist
     - 16
     - 158 of 52,077 (the same set)
     - 724

Cause
-----

Synthesis keeps every register under its RTL name (16,745 kept, 158 removed
as unused, none merged or moved, no retiming), and a register-by-register
proof with no start-state assumption passed, so no point depends on reachable
state. Every undecided register loads a sum of several products or shifted
terms, which synthesis builds as one adder tree with one carry network, while
the sign-off reads the RTL as a chain of two-input adders. No inner signal of
one matches the other, so each output bit is one large search.

.. list-table::
   :header-rows: 1

   * - Registers
     - Default time
     - Four times
     - RTL logic
   * - ``u_apodize.product_data``
     - 160
     - 152 (bits 24:6, every lane)
     - 13 x 12 signed product as four partial products
   * - ``u_focus.work_error``, ``work_focus``, ``error_state``, ``u_lane.focus``
     - 388
     - 0
     - focus error update and the choice on its sign
   * - ``u_lane.x_data``
     - 88
     - 3 (bit 10 of lanes 0, 3 and 5)
     - interpolation, 8 s0 + fraction x step in two parts
   * - ``u_reduce.half_sum``
     - 50
     - 0
     - four 25-bit products in one sum
   * - ``u_aperture.partial``, ``product``
     - 63
     - 4 (``partial[3][13:10]``)
     - 8 x 5 and 7 x 5 partial products

The 41 points on one side only are the low bytes of ``u_aperture.high`` and
``select_high`` (40 RTL bits), which only feed a concatenation below eight
zero bits and so are removed as unused, and the lockup latch, which the
configuration allows.

Fix and what stays open
-----------------------

``signoff/siamang_rbf.toml`` now sets ``patience = 4``, which gives every
step four times its default time. That closes the focus, reduction and
aperture product registers. The 152 apodization product bits and 7 other bits
stay on random cycles: two, four and sixteen times the time left the same
set. Synthesis offers no setting that chooses the form of sums and products,
and a synthesis with its provable option gave a byte-identical netlist, so no
synthesis change was made.

The equivalence checker proved the synthesized and the final netlist equal to
the RTL, the whole design with the synthesis hints in about 20 s each, and
register by register against a word-level reading of the RTL without hints
(2.6 minutes for the synthesized netlist, 3.4 for the final one, with the
lockup latch replaced by a buffer in a copy, since it has no partner in the
RTL). Those register-by-register runs were made by hand once, on the netlists
of ``signoff_pass``, and are not part of ``make``. Their reference is read by
the synthesis front end, so they do not close the sign-off's own reading of
the remaining points, which the README lists as not fully proven.

On the release layout, with ``patience = 4``, the sign-off left 160 points:
151 bits of ``u_apodize.product_data``, bit 10 of ``x_data`` in four lanes,
``u_aperture.partial[3][13:10]`` and one bit of ``u_reduce.half_sum``
(``runs/release_1_0.rst``).
