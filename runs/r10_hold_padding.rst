Run 10: hold repair pads only what misses
=========================================

Run 09 showed the flow's hold repair padding ends that already met the
margin: after the tree it added 5,792 buffers for 3,656 ends under the
margin, and on global routes 916 buffers for 26 ends. At commit 44d9600 the
repair after the tree and on global routes pads only the ends under the
margin, and the repair on the routed layout aims at 5 ps, one more than the
flow's margin. A trial of the same change with a 4 ps aim there (build
``exp_hmo``, not recorded otherwise) read exactly 4.0 ps at the fast and the
slow corner in the flow's last report, with nothing in hand for the nets
that the repair routes again. The layout was rebuilt from synthesis.

Hold buffers by class (``make hold-classes``, fast corner):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - run 07, tree
     - run 07, routed
     - run 10, tree
     - run 10, routed
   * - input port to register
     - 2,150
     - 2,191
     - 2,137
     - 2,181
   * - scan input
     - 3,613
     - 4,408
     - 1,683
     - 2,447
   * - register to register
     - 6
     - 88
     - 0
     - 0
   * - macro inputs
     - 30
     - 36
     - 12
     - 26
   * - synchronizers
     - 0
     - 0
     - 0
     - 0
   * - total
     - 5,799
     - 6,723
     - 3,832
     - 4,654

``signoff run --only slack,electrical`` (``build/so_slack09``) against the
flow's last report (``scripts/compare_timing.py``):

.. code-block:: text

   mode  corner  check    sign-off      flow  largest gap  worst 20
   func  SS      setup        55.2      55.2         -0.0  20 matched
   func  SS      hold          4.4       4.4         +0.0  20 matched
   func  TT      hold          8.7       8.7         -0.0  20 matched
   func  FF      setup       229.8     229.8         -0.0  20 matched
   func  FF      hold          5.0       5.0         -0.0  20 matched
   shift SS      hold          4.4       4.4         +0.0  20 matched
   shift FF      hold          5.0       5.0         -0.0  20 matched
   largest gap 0.0 ps
   PASS  slack        36 of 36 items passed, 553 s
   PASS  electrical   13 of 13 items passed, 551 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 07
     - run 10
   * - setup, func, SS / TT / FF
     - +48.8 / +178.3 / +233.2 ps
     - +55.2 / +172.6 / +229.8 ps
   * - hold, func, SS / TT / FF
     - +6.2 / +5.3 / +0.4 ps
     - +4.4 / +8.7 / +5.0 ps
   * - hold, shift, SS / FF
     - not recorded / +0.4 ps
     - +4.4 / +5.0 ps
   * - cells routed
     - 60,622
     - 58,539
   * - repair on the routed layout
     - none
     - 350 cells added or resized

Most scan buffers are left: the chains were stitched by location before the
tree, and a hop between flops on different leaf nets loses the derate and
the reconvergence credit below the point where the two clock paths part.
Run 11 puts the chains in order by leaf. The input class follows from the
specification's minimum input delay of 0 at the mean clock arrival and
stays (about 2.2 buffers an input flop).
