Run 11: scan chains in order by clock leaf
==========================================

After run 10 the scan class still held 2,447 of the 4,654 routed hold
buffers. The chains are stitched by location at the first placement, before
the tree exists, and 8,055 of the 13,768 hops between scan flops went from
one leaf net to another. Such a hop loses the derate and the reconvergence
credit below the point where the two clock paths part, and clock-to-output
(about 28 ps at the fast corner) then no longer covers the uncertainty, the
hold time and the margin. No hop within one leaf needed a buffer. The worst
case was ``u_detector.g_entry[10].fall[21]`` to ``g_entry[5].fall[21]/SI``,
whose clock gates hang at different depths of the tree (launch 139.4 ps,
capture 179.1 ps, -15.7 ps without buffers).

At commit 88e99d9 the clock tree stage puts each chain in order again once
the tree is built: the flops of one leaf net together, the leaf groups in the
order in which the chain first reached them, the first and last flop in
place. The chains keep their flops and lengths, and the stage writes the
chain report that the scan shift check reads. 1,575 hops now cross leaves.

Hold buffers by class (``make hold-classes``, fast corner):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - run 10, tree
     - run 10, routed
     - run 11, tree
     - run 11, routed
   * - input port to register
     - 2,137
     - 2,181
     - 2,149
     - 2,176
   * - scan input
     - 1,683
     - 2,447
     - 187
     - 298
   * - register to register
     - 0
     - 0
     - 0
     - 1
   * - macro inputs
     - 12
     - 26
     - 8
     - 9
   * - synchronizers
     - 0
     - 0
     - 0
     - 0
   * - total
     - 3,832
     - 4,654
     - 2,344
     - 2,484

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (flow's last report, equal to sign-off's)
     - run 10
     - run 11
   * - setup, func, SS / TT / FF
     - +55.2 / +172.6 / +229.8 ps
     - +49.2 / +177.5 / +229.3 ps
   * - hold, func, SS / TT / FF
     - +4.4 / +8.7 / +5.0 ps
     - +12.4 / +9.3 / +5.1 ps
   * - setup and hold, shift, SS
     - +3,238.0 / +4.4 ps
     - +3,233.4 / +12.4 ps
   * - cells placed after the tree, routed
     - 57,741, 58,539
     - 56,192, 56,333
   * - repair on the routed layout
     - 350 cells
     - 66 cells

The scan shift through all 16 chains passes on the routed netlist, and its
self-test fails chain 7 of a damaged copy. The floorplan and scan rules pass
on the final DEF. Setup at the slow corner lost 6 ps against run 10 and is
still above run 07's. The worst path is still an event counter's carry
(``u_regs.counter[3][0]`` to ``u_regs.counter[3][30]``).
The input class stays, as run 10 says.
