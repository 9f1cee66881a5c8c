Run 09: flow timing on sign-off's terms
=======================================

The layout of run 07's RTL and floorplan, rebuilt with the new last stages
(commit 44d9600 without the change of run 10): the repair on the routed
layout found 13 ends under its aim at the fast corner and added 8 buffers and
resized 5 cells. ``signoff run --only slack,clocks,electrical``
(``build/so_slack08``) against the flow's report, worst 20 endpoints of each
check (``scripts/compare_timing.py``):

.. code-block:: text

   mode  corner  check    sign-off      flow  largest gap  worst 20
   func  SS      setup        48.8      48.8         -0.0  20 matched
   func  SS      hold          4.7       4.7         -0.0  20 matched
   func  FF      hold          4.8       4.8         -0.0  20 matched
   shift SS      hold          4.7      17.1         +6.4  6 matched, 14 not in the flow's list
   shift FF      hold          4.8       5.4         -0.0  4 matched, 16 not in the flow's list

Functional mode agreed at every corner. In shift mode the flow missed the
registers behind clock gates: the kit's clock gate has a ``when`` condition
on its clock arc, and with ``test_mode`` held at 1 OpenSTA passes no clock
edge through it, so those registers were not timed. Sign-off reads a copy of
the libraries without the condition. The flow's timing stage now does the
same with a run-time copy in the build folder, and fails if the condition is
no longer found.

The padding of the hold repair was also read here. The flow's repair pads
ends that meet the margin narrowly as well as those that miss: after the
tree it found 3,656 ends under the margin and added 5,792 buffers, and on
global routes 26 ends took 916 buffers. That is the subject of run 10.
