Run 30: the capture-leak revision's rule, its netlist points and its judgement before routing
==========================================================================================

Release 1.2 keeps the capture leak (review L1): a capture that ends in the
cycle that replaces its armed detector entry holds nothing and leaves its
lines allocated. This run decides the rule of a second ECO revision,
``vettore_lb_eco2``, on release 1.2's routed ECO revision, finds its points
with the committed query, and times two forms of the rule before routing.
Figures come from the working build of commits fbf4ffc to f79bd2f, at the
slow corner on estimated wires unless a line says otherwise.

The start
---------

``make ECO_REVISION=eco2 eco-start-check`` rebuilt release 1.2's ECO
revision to its routed database (its functional ECO stage ran again, since
the stage's script gained the reports below) and wrote the start DEF:

.. code-block:: text

   eco-start-check: start DEF c164aa6d29f5f4c9ec7046e349cd3a387dc9ad1b, release 1.2's routed DEF of the ECO revision c164aa6d29f5f4c9ec7046e349cd3a387dc9ad1b

The suspected ends
------------------

The probe of the capture leak now drives each end that can meet the
replacement (``make probe-capture-leak REVISION=...``). All five leak on the
base and on release 1.2's revision:

.. code-block:: text

   PROBE SHOWN capture-leak callee: nothing held, free lines 64 before and 62 after the capture (2 lost) at cycle 274
   PROBE SHOWN capture-leak return: nothing held, free lines 64 before and 61 after the capture (3 lost) at cycle 259
   PROBE SHOWN capture-leak indirect: nothing held, free lines 64 before and 61 after the capture (3 lost) at cycle 259
   PROBE SHOWN capture-leak no_free: nothing held, free lines 64 before and 0 after the capture (64 lost) at cycle 885
   PROBE SHOWN capture-leak not_taken: nothing held, free lines 64 before and 62 after the capture (2 lost) at cycle 253

E with the loop branch taken cannot meet the replacement (specification,
Capture-leak revision), and was not probed.

Two forms of the rule
---------------------

The probe's mended copy aborts the capture in the cycle of the replacement.
In the start netlist the registered replacement (``armed_lost``) reaches
every branch of the FILL step through one AND3, so that form is two cells
(an inverter and a NOR2 on the AND3's input), and the equivalence check
proved them equal to its RTL in one pass. Its judgement:

.. code-block:: text

   setup at slow, estimated wires: worst slack 12.1 ps before, -330.3 ps after the edit
   setup repair at slow, estimated wires: worst slack -330.3 ps after the repair
   issue check into the nest stack at slow, estimated wires: slack 12.1 ps before, -269.3 ps after the edit, -269.3 ps after the repair

The replacement (``armed_replaced``, start net ``_031664_``) arrives 725 ps
after its launch edge, at 989 ps with the clock's latency, and the FILL
step behind it took another 560 ps to the line-control rows' clock gates.
No repair can close that, so the form was dropped.

The delivered form frees the lines only (``release_lines``, specification,
Capture-leak revision), so the replacement reaches the line counts and the
call tracker's drop and nothing else.

Points
------

``make ECO_REVISION=eco2 eco-query`` synthesized release 1.2's RTL with the
signals of ``eco/capture_leak/query_signals.txt`` kept and matched them on
4,096 random patterns:

.. code-block:: text

   signal armed_replaced: 1 in 71 of 4096 patterns
     equal: 2 start nets
       _031664_ <- _065667_/Y OA211x2_ASAP7_75t_L
   signal u_capture.abort: 1 in 574 of 4096 patterns
     equal: 1 start nets
       _020525_ <- _054533_/Y INVx2_ASAP7_75t_L
     complement: 1 start nets
       _020400_ <- _054408_/Y AO32x1_ASAP7_75t_L
   signal u_capture.capture_ends: 1 in 577 of 4096 patterns
     equal: 1 start nets
       _038684_ <- _072685_/Y OR2x2_ASAP7_75t_L

Tracing the loads of ``abort`` gave its two kinds of reader: sixteen pins
of the call tracker's entry valid bits (the drop) and the OR2 that makes
``capture_ends``; and of its complement, two gates in front of the line
counts, one in front of the result store's write enable and the inverter
to ``abort``. The edits (``eco/capture_leak/netlist_edits.txt``) add an AO21
(``release_lines``) for the sixteen tracker pins and an AOI21 (its
complement) for the two line-count gates:

.. code-block:: text

   cells added: 2, cells removed: 0, pins reconnected: 18
   eco-patch: the patched base equals the resynthesized netlist

The unedited start fails the same check, with 16 registers named, among
them the 14 line-count flops and the tracker's valid bits.

Judgement before routing
------------------------

``make ECO_REVISION=eco2 eco-judge``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - slow corner, estimated wires (ps)
     - before
     - after the edit
     - after the repair
   * - worst setup slack
     - +12.1
     - +12.1
     - none needed
   * - issue check into the nest stack's level registers
     - +12.1
     - +12.1
     - +12.1
   * - replay pointer loop
     - +298.4
     - +298.4
     - +298.4
   * - through ``_031664_`` (armed entry replaced)
     - +193.0
     - +47.7
     - +47.7
   * - through ``_038684_`` (capture ends) and ``_020525_`` (abort)
     - +156.4
     - +76.5
     - +76.5
   * - through ``eco_leak_release``, ``eco_leak_keep``
     - 
     - +100.6, +47.7
     - +100.6, +47.7

The worst ends stay those of release 1.2 (the nest stack's level registers
and ``u_regs.counter[6]``, +12.1 to +20.6 ps), none of them behind the
patch.

Routed trial
------------

``make ECO_REVISION=eco2 eco-signoff`` in the working build:

.. code-block:: text

   cells added 2, removed 0, resized 0, moved 0; fillers and decaps taken out 34
   nets routed again: 6
   router violations: 0
   before: hold 5.1 ps at fast
   nothing to repair, the routed database is passed on

The trial's sign-off ran release 1.2's ECO bench (commit c8e0467) on the
revision's RTL, without the revision's bench parts, so only its layout
checks count here. Run 31 is the sign-off of record.

Not done
--------

The rule that keeps the armed entry (the detector never takes it as its
victim) was not written or timed.
