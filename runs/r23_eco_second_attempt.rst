Run 23: second attempt at the weak continuation at end lines, judged before routing
====================================================================================

The second attempt (``eco/second_attempt``, specification in "ECO revision,
second attempt") lets a weak disagreement at an end line go on where the
level that decides it is confident, its last-iteration flag is clear and the
capture followed the loop branch taken. It was run as the functional ECO on
the base's routed database, in a working build at commit 9c1ea88 with the
base rebuilt from that commit (``make eco``):

.. code-block:: text

   make functional-eco ECO_BUILD=build/eco_g ECO_PATCH_PREVIOUS=1 \
       ECO_PATCHES="eco/second_attempt/rtl.patch eco/second_attempt/tb.patch"

The attempt does not close: its netlist misses setup at the slow corner by
197.8 ps before routing, and the repair that the stage may make within the
cell budget mends nothing. Release 1.1's ECO revision stays the delivered
one. Nothing in the base or in the delivered revision changed for it.

Logic patch
-----------

The RTL patch synthesizes to 48,156 cells (base: 48,006), worst slack at
synthesis -248.4 ps (base: -246.1 ps). The patch analysis converged in its
second round, with counterexamples also taken from the first round's patched
netlist:

.. code-block:: text

   rectification point: base nets _030350_ take new net _046640_ (103 gates copied), which mends 102 sinks and matches 213 nets of the changed logic
   rectification point: base nets _032477_ take new net _032880_ (2 gates copied), which mends 64 sinks and matches 1 nets of the changed logic
   ... six more points of one or two gates, each mending 64 sinks (the capture's recorded-direction bits)
   rectification point: base nets _041452_ take new net _037761_ (2 gates copied), which mends 8 sinks and matches 23 nets of the changed logic
   rectification point: base nets _023133_ take new net _023498_ (1 gates copied), which mends 7 sinks and matches 15 nets of the changed logic
   rectification point: base nets _047628_ take new net _047825_ (10 gates copied), which mends 1 sinks and matches 0 nets of the changed logic
   rectification point: base nets _046392_ take new net _046646_ (7 gates copied), which mends 1 sinks and matches 0 nets of the changed logic
   rectification point: base nets _048012_ take new net _048181_ (2 gates copied), which mends 1 sinks and matches 0 nets of the changed logic
   cells added: 139, cells removed: 20, pins reconnected: 85
   eco-patch: round 2, the patched base equals the resynthesized netlist

The first point carries the new entry check into the issue outcome and the
nest stack's commands. Its 103 gates are the resynthesized issue check down
to nets that have a proved match in the base: the continuation term needs
the level's confidence and direction and the recorded loop-branch bit, and
the base has no net with the function of the check that combines them.

Earlier RTL forms of the same rule, in earlier working builds whose
logs are not kept: the check written as the base's check with the
continuations taken out did not converge in eight rounds (443 cells); the
plain form converged at 115 cells, and at 130 with the weak-only flop left
on its base input. Only the figures of this run are reproduced here.

ECO stage at the slow corner, estimated wires
---------------------------------------------

.. code-block:: text

   cells added 139, removed 20, resized 0, moved 0; fillers and decaps taken out 1614
   replay pointer loop at slow, estimated wires: slack 299.3 ps before, 287.4 ps after the edit, 287.4 ps after the repair
   setup at slow, estimated wires: worst slack 24.3 ps before, -197.8 ps after the edit
   setup repair at slow, estimated wires: worst slack -197.8 ps after the repair

The cell budget holds (139 added, none resized, against 150), and the replay
pointer loop, which drives the read address of all ten macros, keeps 287.4
ps. The miss is on another path: from the detector's start match in the hit
cycle, through the level select and the base's issue check (1149 ps), then
through three of the copied gates into the check's 10-sink net, and on to the
nest stack's level registers:

.. code-block:: text

   Startpoint: u_detector.start_match[4]$_DFFE_PP_
   Endpoint: u_nest_stack.level[1][5]$_DFFE_PP_
     ...  1149.0 v _082019_/Y (INVx1_ASAP7_75t_L)
          1174.1 ^ eco_065009/Y (AOI21x1_ASAP7_75t_SL)
          1214.9 v eco_065010/Y (NOR2x1_ASAP7_75t_SL)
          1281.2 v eco_080782/Y (AO21x1_ASAP7_75t_L)
          1346.0 v remap6555/Y (OA211x2_ASAP7_75t_SL)
     ...  1497.6 v u_nest_stack.level[1][5]$_DFFE_PP_/D
                            1299.8   data required time
                            -197.8   slack (VIOLATED)

Cause: the base's path from the hit into the nest stack had 24 ps, and the
continuation term puts the level's confidence and loop direction, which
arrive late, ahead of the check that decides the nest stack's commands. The
stage's repair only resizes cells on the failing paths and moves none, and
with 139 cells spent, 11 remain for it. Closing the path needs the term
restructured off the nest stack's path (for example a registered copy of the
recorded loop-branch bit and the level's confidence, decided a cycle early),
which is a new RTL form and new patch rounds; none was tried in this run.

Bench on the attempt
--------------------

The attempt's bench (``eco/second_attempt/tb.patch``) adds the end-line rule
to the reference model, directed cases for each end line that continues or
stays (one-line and four-line loops, exit iteration, a level that is not
confident, a capture that followed the loop branch not taken, an inner loop
of a nest and one-line inner loops, each with weak and strong counters and
both flips) and the replay-rate figures. Its ``+weak_ends_stay`` switch
gives release 1.1's rule for the figures alone. The figures are in the
README with the simulation that gave them.

No layout picture was drawn for this run: the attempt was judged at the
ECO stage and not taken to a final layout.
