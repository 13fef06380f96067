Siamang-RBF runs
================

Each row is a run that decided something. Setup and hold are worst slacks at
SS and FF respectively, in ps. Rows before the clock tree use ideal clocks.
The records beside this table give the report lines, the diagnosis and the
fix. ``siamang_rbf_layout.png`` is made from the final picture of the flow by
``make runs/siamang_rbf_layout.png``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `trial_synthesis <trial_synthesis.rst>`_
     - cb798d9
     - synthesis
     - -63.8 (synthesis estimate)
     - -5,328
     - n/a
     - n/a
     - n/a
     - 13,416 um2, 48,834 cells
   * - `trial_placement <trial_placement.rst>`_
     - cb798d9
     - placement
     - +13.4
     - 0
     - n/a
     - n/a
     - n/a
     - 51,046 placed cells
   * - `first_signoff <first_signoff.rst>`_
     - cb798d9
     - full sign-off
     - +42.3
     - 0
     - +6.4
     - 0
     - 1
     - 59,278 cells
   * - `fanout_copies <fanout_copies.rst>`_
     - 8ed5de8
     - placement
     - +28.5
     - 0
     - n/a
     - n/a
     - n/a
     - 50,283 synthesized cells
   * - `second_signoff <second_signoff.rst>`_
     - 8ed5de8
     - full sign-off
     - +51.1
     - 0
     - +7.4
     - 0
     - 0
     - 10,071 um2 of cells, 60,593 placed cells
   * - `signoff_pass <signoff_pass.rst>`_
     - 8ed5de8
     - full sign-off, SIGNOFF PASS
     - +51.1
     - 0
     - +7.4
     - 0
     - 0
     - 10,071 um2 of cells, 60,593 placed cells
