Low-power derivative sign-off
=============================

Run ``lowpower_signoff``: ``signoff run -j 7 signoff/siamang_rbf_lowpower.toml --record``
on the layout of ``make lowpower`` at commit 199bc3e (the RTL patch
``eco/lowpower/rtl.patch``, synthesis with clock gating, the tree and scan
settings of ``flow/lowpower.tcl``). Verdict: SIGNOFF PASS, 29 checks passed,
antenna, rebuilt, levels, faults and record not applicable.

.. image:: siamang_rbf_lowpower_layout.png

Check lines
-----------

::

  PASS lock 3 of 3 items passed, 0 s
  PASS size 2 of 2 items passed, 50 s
  PASS structure 7 of 7 items passed, 71 s
  PASS design 14 of 14 items passed, 92 s
  PASS parasitics 3 of 3 items passed, 225 s
  PASS electrical 13 of 13 items passed, 226 s
  PASS frozen 4 of 4 items passed, 230 s
  PASS slack 36 of 36 items passed, 233 s
  PASS corners 11 of 11 items passed, 236 s
  PASS grid 7 of 7 items passed, 242 s
  PASS placement 4 of 4 items passed, 265 s
  PASS equiv 6 of 6 items passed, 326 s
  PASS crossings 5 of 5 items passed, 338 s
  PASS lvs 7 of 7 items passed, 412 s
  PASS macros 11 of 11 items passed, 535 s
  PASS constrained 19 of 19 items passed, 616 s
  PASS exceptions 3 of 3 items passed, 616 s
  PASS clocks 16 of 16 items passed, 616 s
  PASS sdc 21 of 21 items passed, 617 s
  PASS bench 16 of 16 items passed, 635 s
  PASS power 4 of 4 items passed, 901 s
  PASS routing 6 of 6 items passed, 968 s
  PASS ir 2 of 2 items passed, 1207 s
  PASS coverage 3 of 3 items passed, 1313 s
  PASS gatesim 24 of 24 items passed, 1410 s
  PASS rtl 7 of 7 items passed, 1518 s
  PASS drc 3 of 3 items passed, 1587 s
  PASS mutants 2 of 2 items passed, 1635 s
  PASS goals 6 of 6 items passed, 0 s

Figures against release 1.1
---------------------------

======================================  ==============  ==============
figure                                  release 1.1     derivative
======================================  ==============  ==============
power_mw (workload, TT)                 54.52           34.13
standard cells (seq + clock + comb)     16.81           13.56
setup slack, worst of corners (ns)      0.049           0.050
hold slack, worst of corners (ns)       0.0090          0.0087
synthesized cells                       50,389          48,422
cell area (um2)                         9,741.2         9,706.7
wire length (um)                        360,257         352,030
======================================  ==============  ==============

Release 1.1 figures are those of its recorded row in ``signoff.csv``.

First run
---------

``signoff_lowpower_sram``, the same RTL with the scan_en tree at 24 loads a
buffer, failed ``electrical``: four scan_en tree pins at 338 ps against the
320 ps slew limit at SS, since the inferred gates add about 650 test enable
pins to scan_en. The derivative's tree takes 16 loads a buffer (1,161 tree
buffers in 3 levels against 759), and the electrical check then passed. That
run gave 34.52 mW and 13.95 mW.

Not run or open
---------------

- The own checks passed on this layout (``make lowpower-checks``: fan-out,
  SLVT share, utilization, stage balance, clock skew, latency from the first
  read, scan shift, four-state in both orders).
- The proof of the placed netlist against the derivative's RTL passed
  (equivalent). The register-by-register proof of the final netlist against
  the release 1.1 RTL failed: the checker compares the SRAMs at their pins, and
  their clock pins differ (gated against free-running), so 16,742 points are
  reported as differing from the window memory's clock pin on. The clock gates
  are not proved as enables at the macro pins. Open.
- No register enables were added to the RTL; 1,144 quiet flops (1.36 mW in
  release 1.1) stay clocked in every cycle (``runs/quiet_registers_1_1.rst``).
- Not yet done: hand-off views and their read-back, hold buffers traced by
  class and cause, SRAM clock arrivals before and after, gating-check path
  tables, make signoff over four configurations from a clean clone, and
  ``signoff run --release`` on the derivative.
