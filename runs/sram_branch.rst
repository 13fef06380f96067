SRAM clock branch
=================

The compact's layout of release 1.6 missed its own skew target: ``make
check-clock`` with the compact's settings (``CP_CHECK_VARS``, limit 31.0 ps)
gave 36.9 ps at SS, 281.3 ps at ``u_ingress.spare_data[36]`` to 318.2 ps at
``u_ingress.g_queue[0].g_entry[2].beat[5]``. The derivative's tree of the
same release had 51.4 ps and the spare-cell base's 32.9 ps. This record
gives the cause, shared by the three, the mend in the tree stage and the
three layouts after it. The line-start change is a metal change on the base
and carries the base's tree.

Cause
-----

In every gated configuration the tree stage takes each SRAM's wrapper gate
off the clock net before the builder runs and hangs it on the built tree
afterwards, four levels above the leaf buffer nearest the SRAM, or at the
top of the tree where that is nearer (``flow/cts.tcl`` with the derivative's
settings of release 1.6). Nothing balances the tree again after that. The
builder itself had balanced each of the three trees to 20 to 23 ps (its
last report in ``logs/5_cts.log``).

``make compact-tree-levels`` (``scripts/tree_levels.tcl``) on the release
1.6 layouts traced each tree from the root, with the extracted slow SPEF,
and timed it once more on placement estimates with the gates taken off:

================================  ====================  ====================  ====================
Figure (SS, ps)                   Compact               Derivative            Spare-cell base
================================  ====================  ====================  ====================
registers' latency                281.3 to 318.2        274.0 to 325.4        313.0 to 345.9
skew (``check-clock``)            36.9                  51.4                  32.9
SRAM gates on the port's net      lanes 1 and 2         lanes 2 and 3         lane 3
SRAM gates on the root net        7                     7                     lane 2
SRAM gates on a level 2 net       none                  none                  6 (lanes 0, 1, 4-7)
root net: loads, wire             14, 558.3 um          12, 504.8 um          --
level 2 buffer inputs             134.6 to 153.5        121.1 to 156.5        --
estimate as built: skew           44.2                  60.5                  32.8
estimate without the gates: skew  20.6                  24.5                  22.3
level 2 inputs without the gates  67.5 to 73.9          83.3 to 97.9          --
================================  ====================  ====================  ====================

The nine gates lie at the banks along the die's edges. Hung on the root net
they stretched it to about 500 um and delayed its far level 2 buffers most:
on estimates the compact's level 2 inputs went from 67.5 to 73.9 ps without
the gates to 153.3 to 177.2 ps with them, and the spread of 19 ps that the
routed wires left between them reached the registers below. In the base six
gates hung on the one level 2 net of the lower arm. Without the gates each
tree is the builder's, within 20.6 to 24.5 ps. Which gates land where
follows from the tree's depth at each bank, so a new placement moves them:
the compact's layout of release 1.5 had three on the port's net and six on
the root net, and met 29.1 ps.

Mend
----

``flow/cts.tcl`` with ``sram_branch`` set, which ``flow/lowpower.tcl`` sets
for the derivative and, through it, the base, the line-start change and the
compact: the nine wrapper gates hang on a branch of their own, one
``BUFx16f`` (the root buffer's master) placed beside the tree's root and
fed from the clock port's net. No SRAM entry then loads a net of the
register tree, and each gate still drives its SRAM pin through its
``BUFx12f``. Release 1.0, release 1.1 and the grade do not set it, and
their tree stage runs as before (release 1.0 and the grade rebuild to their
released DEFs in ``make signoff``).

The first try hung the nine gates on the clock port's net itself, which
adds no buffer to the SRAM clocks. The compact's tree then had 23.3 ps of
skew, the derivative's 30.6 ps and the base's 25.4 ps, but the nine gates'
clock pins, driven from the port through the constraints' ``BUFx4``
driving cell, had edges of 330.9 to 335.3 ps at SS against the limit of
320 ps (four in the compact's ``7_final_electrical.rpt``), and the
slower port net put the compact's registers at a mean of 337.7 ps (302.7 ps
in release 1.6, 220.1 ps with the branch). It was not kept.

Stage inputs
------------

The settings file of the base names the derivative's, and the compact's the
base's, and the stage stamps held only the named file, so a change of the
derivative's settings did not rebuild the base or the compact. The stamps
now hold the whole chain (``SETTINGS_FILES`` in the ``Makefile``), and the
placement and ECO stamps the spare, region and patch scripts that those
stages source.

After
-----

``make lowpower``, ``make spares``, ``make line-start`` and ``make compact``
at commit 49abd9d, each at four threads; the compact built again at eight
threads gave the same final DEF. ``check-clock`` on each final DEF with its
slow SPEF, ``make compact-tree-levels`` with ``CP_PNR`` set to each folder
(the derivative with release 1.6's region boxes, ``TREE_EARLY_BOX="16 12
208 76"`` and ``TREE_LATE_BOX="7 69 112 151"``, since its new earliest and
latest registers lie all over the die), ``make sram-clocks`` at SS and FF
and ``make hold-report``:

==================================  ====================  ====================  ====================
Figure                              Compact               Derivative            Spare-cell base
==================================  ====================  ====================  ====================
registers' latency at SS (ps)       207.3 to 230.5        222.2 to 254.2        226.9 to 251.2
skew (``check-clock``, ps)          23.2, limit 31.0      32.1                  24.3
registers' mean latency (ps)        220.1 (302.7)         244.3 (301.6)         239.8
root net: loads, wire               7, 212.0 um           5, 246.2 um           1, 73.8 um
level 2 buffer inputs (ps)          65.6 to 71.3          80.2 to 90.3          41.3 (one buffer)
region means, late less early       -0.6                  +0.1                  +1.2
SRAM clock at SS (ps)               169.9 to 199.8        198.9 to 221.3        143.3 to 207.2
SRAM lead at SS / FF (ps)           21.0 to 56.1 /        27.0 to 50.0 /        34.9 to 102.9 /
                                    7.2 to 31.9           8.0 to 27.3           7.6 to 61.8
bank read stage, setup at SS (ps)   118.6                 105.7                 153.2
SRAM inputs, hold at FF (ps)        18.3                  18.5                  20.9
hold buffers (release 1.6)          1,455 (1,624)         1,666 (1,778)         1,339 (1,449)
hold buffers on SRAM inputs         489 (41)              469 (159)             407 (11)
==================================  ====================  ====================  ====================

The lead is the earliest launching register's arrival less the SRAM's, and
the bank read stage the worst setup slack from an SRAM; both come from the
timing with the constraints' derates. The SRAM clocks spread over 22 to
64 ps at SS, with the branch buffer's wire: in the base, whose root stands
at the clock pin on the south edge, the south banks (lanes 4 to 7) are
clocked about 60 ps before the north banks.

Every tree now has the builder's balance between regions (within 1.2 ps),
and the registers' mean latency fell by 83 ps in the compact and 57 ps in
the derivative. Hold buffers fell by 110 to 169 in each layout, though the
SRAM inputs took 310 to 448 more: their
lead is now 7 to 62 ps at FF, where the gates on the top of the tree gave
more. The bank read stage keeps at least 105.7 ps at SS (131.5 ps in
release 1.1). The layout figures at the end of each stage (``logs/6_eco.log``,
``logs/7_final.log``): setup +43.0, +38.3 and +41.0 ps at SS and hold +7.6,
+8.3 and +8.9 ps at FF for the compact, the derivative and the base, with
no slew or capacitance violation. The sign-off figures are in the release
record (``runs/release_1_7.rst``) and ``runs/signoff.csv``.

The compact's hold buffers by class and cause (``make compact-hold-report``,
chains/buffers at FF on the extracted wires):

.. code-block:: text

   Hold trace: chains/buffers                  short path              skew        macro hold   port constraint            margin             total
   Hold trace: scan shift, same clock                 0/0             48/82               0/0             22/41           391/392           461/515
   Hold trace: SRAM inputs                            0/0               0/0           489/489               0/0               0/0           489/489
   Hold trace: port inputs                            0/0               0/0               0/0           133/173               0/0           133/173
   Hold trace: functional                             0/0            46/104             34/34             70/94             45/45           195/277
   Hold trace: mixed                                  0/0               1/1               0/0               0/0               0/0               1/1
   Hold trace: all                                    0/0            95/187           523/523           225/308           436/437         1279/1455

Each of the 489 chains on the SRAM inputs is one buffer, put there by the
macro's hold time (median skew -5.1 ps and median data path 90.5 ps in the
trace's class table).

Not done: the SRAM branch is one buffer and is not balanced, so the SRAM
clocks differ by bank; no second level was tried to raise the SRAM lead and
take back the hold buffers on the SRAM inputs.
