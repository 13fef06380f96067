DRC on further windows
======================

The sign-off's DRC runs the kit's deck on 84 of the die's 416 windows, drawn
by a seed. On the layout of ``closure_signoff`` we ran ``signoff run --only
drc --seed N`` for three further seeds, each with its own ``--out``, beside
the windows of the default draw.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers in rules that stock blocks break too
     - Time (3 cores, beside other runs)
   * - ``closure_signoff`` (and ``signoff_main_partial`` on the same layout)
     - default
     - PASS, 0 violations
     - 51,112 in 13 rules
     - part of the full run
   * - ``drc_seed11``
     - 11
     - PASS, 0 violations
     - 52,168 in 12 rules
     - 2,294 s
   * - ``drc_seed12``
     - 12
     - PASS, 0 violations
     - 50,797 in 13 rules
     - 2,241 s
   * - ``drc_seed13``
     - 13
     - PASS, 0 violations
     - 47,355 in 12 rules
     - 2,160 s

Each run also passed its two GDS items (no wire, via or pin of the database
missing from the GDS, and no cell differing). The SRAMs are black boxes taken
as their LEF pins, as in every run.

``scripts/drc_windows.py`` lists the windows each run drew, by the centre of
their M2 shapes on a 26 x 16 grid over the die. The four draws cover 197 of
the 416 grid cells, so about half of the die has been checked by the deck.
The other half has not. The draws, as column,row of that grid:

.. code-block:: text

   signoff_main_partial: 84 windows, 83 grid cells: 0,4 0,7 1,0 1,4 1,7 1,8 
     1,9 2,1 2,4 2,5 3,0 3,3 3,4 3,5 3,8 3,9 3,12 4,1 4,4 4,6 5,5 5,6 5,9 5,10 
     6,1 6,5 6,8 7,7 7,8 7,9 7,10 7,11 7,13 8,0 8,4 8,5 8,6 8,7 9,0 9,1 9,2 9,3 
     9,4 9,10 10,1 10,3 10,8 10,10 11,8 11,9 11,10 11,14 12,2 12,3 12,4 12,6 
     12,7 12,8 12,9 13,1 13,2 13,3 13,5 13,8 14,3 14,7 15,4 15,5 15,7 16,3 16,6 
     17,5 18,1 18,5 20,5 21,5 21,7 22,4 22,5 23,5 23,6 23,7 24,7
   drc_seed11: 84 windows, 84 grid cells: 0,1 0,6 0,7 1,2 1,9 2,1 2,2 2,3 
     2,5 2,7 2,9 2,11 3,0 3,2 3,5 3,10 3,11 4,1 4,4 4,6 4,7 4,8 4,9 5,1 5,5 5,6 
     6,5 6,7 6,8 6,9 7,1 7,2 7,3 7,5 7,8 7,9 8,1 8,4 8,5 8,8 8,9 9,3 9,4 9,6 9,9 
     9,14 10,4 10,10 11,0 11,1 11,7 11,11 12,3 12,4 12,5 12,7 12,9 12,12 13,0 
     13,2 13,3 13,5 13,6 13,7 14,1 14,5 14,7 15,5 15,7 16,3 16,4 16,7 17,4 18,4 
     18,5 19,4 19,5 21,5 21,7 22,5 22,6 23,4 23,6 24,5
   drc_seed12: 84 windows, 84 grid cells: 0,5 1,1 1,5 1,6 1,7 1,10 2,3 2,4 
     2,6 3,2 3,4 3,7 3,8 3,15 4,1 4,4 5,0 5,1 5,4 5,6 5,9 6,0 6,1 6,3 7,1 7,5 
     7,6 7,7 7,10 7,11 8,0 8,9 8,11 8,12 8,14 9,1 9,4 9,5 9,7 9,10 10,6 10,7 
     10,8 11,0 11,1 11,3 11,9 11,12 11,13 11,14 12,0 12,2 12,4 12,5 12,8 12,9 
     12,10 12,11 12,13 13,0 13,1 13,2 13,4 13,7 14,3 14,4 14,7 16,2 16,5 17,1 
     17,6 18,2 18,4 18,6 19,5 19,6 19,7 20,6 21,6 22,5 23,2 23,3 23,7 24,5
   drc_seed13: 84 windows, 84 grid cells: 0,6 0,8 1,2 1,3 1,5 1,9 2,1 2,3 
     2,6 2,7 2,8 2,9 2,10 2,11 2,12 2,13 2,14 3,5 3,9 3,14 4,0 4,1 4,8 4,10 5,1 
     5,4 5,7 5,11 6,0 6,2 6,5 6,6 6,7 6,8 6,9 6,10 6,11 7,0 7,5 7,6 7,8 7,13 
     7,14 8,4 8,10 8,11 9,1 9,2 9,3 9,6 9,7 10,3 10,5 10,6 10,7 10,8 10,10 11,1 
     11,10 11,12 12,0 12,3 12,8 12,10 12,15 13,5 13,6 13,8 14,1 15,5 16,5 17,3 
     17,6 18,1 18,5 19,7 20,5 21,4 21,6 22,1 22,3 23,3 23,4 23,6
   all runs: 197 of 416 grid cells
