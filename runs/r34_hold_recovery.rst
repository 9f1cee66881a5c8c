Run 34: delay buffers at the input ports and in the hold repair
=================================================================

Run 33 found the input class of hold buffers (2,176 of release 1.3's
2,484) to follow from the clock gates of the fill port register and the
predictor queue, whose registers are clocked about 21 ps after the launch
at FF, and from the repair's habit of padding each load of a port. Run 34
changes the flow only; RTL, synthesis, constraints, floorplan and the
clock tree are release 1.3's.

What changed
------------

- ``flow/settings.tcl``: the kit's delay buffers HB1xp67 to HB4xp67, barred
  with the other ``xp`` cells, are freed for hold duty alone. ``repair_hold``
  frees them around each hold repair (after the tree, on global routes, on
  the routed layout, and in the ECO stages) and keeps the port buffers'
  sizes meanwhile.
- ``flow/cts.tcl``: after the setup repair at the tree, every input port
  whose hold slack is under the 4 ps margin, and whose setup slack at SS is
  at least 150 ps, gets HB4xp67 as its port buffer.

Each step was judged after the tree with the hold buffer count and on the
routed layout with the flow's timing and a partial sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - build
     - hold buffers after the tree
     - routed cells, hold buffers
     - what it showed
   * - release 1.3 (run 31)
     - 2,344 (BUFx2 1,470, BUFx4 874)
     - 56,333, 2,484
     -
   * - delay buffers in the hold repair only, tree stage alone
     - 1,029 (HB1 425, HB2 216, HB3 229, HB4 159)
     - not routed
     - the repair takes the delay buffers; still a chain at each load
   * - and HB4xp67 port buffers, swapped before the setup repair
     - 188
     - 54,220, not counted
     - the setup repair then rebuilt other cones and named its cells apart
       from release 1.3's, which the ECO revision's edits name
       (``remap6303``, ``rebuffer5967``)
   * - swapped after the setup repair (34a)
     - 186
     - 54,103, 311
     - the ECO's cones come out as in release 1.3; the sign-off's
       electrical check fails (below)
   * - and port buffers kept through the hold repair (run 34)
     - 188
     - 54,121, 326
     - the delivered layout

The partial sign-off of 34a (``--only power,slack,clocks,electrical``):

.. code-block:: text

   PASS  power        4 of 4 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_replay_align.g_slot[1].entry[120]$_DFF_P_/SI 0.338 ns (at most 0.32), rebuffer2914/Y 0.3345 ns (at most 0.32)
   PASS  slack        36 of 36 items passed

``rebuffer2914`` is the port buffer of ``scan_in[4]``, whose wire runs from
the east edge to the first flop of chain 4 in the replay alignment. The
hold repair on the routed layout, which times the fast corner, had taken it
from BUFx8 down to HB1xp67, as it did 22 other port buffers. Run 34 keeps
every port buffer's size through the hold repair.

Run 34
------

Flow's last report (``make final``), against release 1.3's:

.. code-block:: text

   func slow: setup worst slack 73.3 ps; hold worst slack 16.2 ps      (release 1.3: 49.2, 12.4)
   func typical: setup worst slack 197.2 ps; hold worst slack 8.1 ps   (177.5, 9.3)
   func fast: setup worst slack 249.1 ps; hold worst slack 5.1 ps      (229.3, 5.1)
   shift slow: setup worst slack 3221.9 ps; hold worst slack 16.2 ps   (3233.4, 12.4)

``make hold-classes``:

.. code-block:: text

   class         buffers     delay masters                                            endpoints
   tree
   input              11     292.0 HB4xp67_L:2 HB3xp67_L:3 HB2xp67_L:3 HB1xp67_L:3        10
   scan              173    2739.2 HB2xp67_L:43 HB1xp67_L:129 HB3xp67_L:1               173
   macro               4     151.9 HB2xp67_L:3 HB1xp67_L:1                               4
   total             188
   routed
   input              46     765.1 HB4xp67_L:2 HB3xp67_L:3 HB2xp67_L:6 HB1xp67_L:33 BUFx2_L:2   41
   scan              263    3893.4 HB2xp67_L:48 HB1xp67_L:191 HB3xp67_L:1 BUFx4_L:9 BUFx2_L:14  254
   macro              17     421.5 HB2xp67_L:6 HB1xp67_L:2 BUFx2_L:3 BUFx4_L:6           13
   total             326

Of the 917 input port buffers, 793 are
HB4xp67. With them, 839 cells serve input hold, against 2,176.

``make input-hold`` (FF, func), against run 33:

.. code-block:: text

   group         ports  paths  worst need  port need  hold cells
   fill            593   1606  22.1        254.6      19 HB1xp67:13 HB2xp67:2 HB3xp67:3 HB4xp67:1, 1.27 um2   (1140, 99.17 um2)
   predictor       212   3736  15.7         15.7       1 HB4xp67:1, 0.10 um2                               (974, 78.59 um2)
   resolution       51   1260   4.7          7.8       9 HB1xp67:8 HB2xp67:1, 0.54 um2                     (54, 4.40 um2)
   replay_ready      1   2103   0.9          0.9       2 HB1xp67:2, 0.12 um2                               (2, 0.29 um2)
   register         42    117   0.0          0.0       6 HB1xp67:6, 0.35 um2                               (0)
   scan (shift)     16     16  25.3        123.3       9 BUFx2:2 HB1xp67:4 HB2xp67:3, 0.60 um2             (6, 0.50 um2)

"Need" here counts the delay buffer at the port as part of the path: what
is left is met by the hold cells of the last column. The fill ports that
still need about 22 ps are those that kept a BUFx2 (``fill_mask``, part of
``fill_pc``).

ECO revisions on the new base
-----------------------------

Release 1.2's ECO revision: of its 35 expected drivers, 27 hold as they
stand, and 8 are the same cells sized otherwise by the new base's repairs
(for example ``_064350_`` AND5x2 to AND5x1, ``rebuffer5967`` INVx11 to
INVx13). Their masters were renewed in ``eco/netlist_edits.txt``; no point
moved and no edit changed. The patched start equals the resynthesized RTL
(``eco-patch``). The capture-leak revision's four expected drivers hold as
they stand, its start DEF has the new hash
7ab0c95577092850d939ee572651ac2f29c6f018 (equal to release 1.2's revision's
routed DEF on this base), and its patch equals its RTL.

Before routing (``eco-judge``, SS, estimated wires):

.. code-block:: text

   release 1.2's revision
   cells added 29, removed 3, resized 12, moved 0; fillers and decaps taken out 486
   replay pointer loop at slow, estimated wires: slack 325.3 ps before, 325.3 ps after the edit, 325.3 ps after the repair
   issue check into the nest stack at slow, estimated wires: slack 78.5 ps before, 1.1 ps after the edit, 31.1 ps after the repair
   setup at slow, estimated wires: worst slack 44.3 ps before, -0.0 ps after the edit
   setup repair at slow, estimated wires: worst slack 27.1 ps after the repair
   capture-leak revision
   cells added 2, removed 0, resized 0, moved 0; fillers and decaps taken out 34
   replay pointer loop at slow, estimated wires: slack 325.3 ps before, 325.3 ps after the edit, 325.3 ps after the repair
   issue check into the nest stack at slow, estimated wires: slack 31.1 ps before, 31.1 ps after the edit, 31.1 ps after the repair
   setup repair: none needed

Release 1.2's revision needed no hold repair on its routed layout (5.1 ps
at FF).

Not run
-------

The whole sign-off of run 34 is run 35.
