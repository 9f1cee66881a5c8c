Run 27: the read-stage form of weak end lines as directed netlist edits on the routed base
========================================================================================

Runs 23 and 26 left the read-stage form (specification, ECO revision) with
a settled function and no netlist patch: the analysis script matched nets
by simulated signatures and rebuilt the output queue's writes and the
redirect PC register by register, 19 cells that were not equal and then
244. This run writes the patch by hand instead, at the base nets whose
functions the form changes, as ``eco/netlist_edits.txt``. The stage reads it
through ``scripts/eco_edits.py`` (commit 4ba7214), which checks each base
net against its driver, writes the stage's Tcl edits and both netlists, and
the equivalence check proves the edited start netlist equal to the
resynthesized RTL of the form in one pass. The base (release 1.1.1, rebuilt
from commit 76b6092, routed DEF unchanged) was not touched. Figures below
come from the working build of the commits named, at the slow corner on
estimated wires before routing unless a line says otherwise.

Finding the nets
----------------

The start netlist keeps register names only. We synthesized a copy of the
base RTL with the signals of the change kept (``check_fail``,
``entry_fail``, ``stop``, ``exit``, ``exit_weak``, ``pc_match``,
``loop_taken``, the row's marks and others), simulated it and the start
netlist on the same 4,096 random patterns of the shared registers and
inputs, and listed the start nets of equal or complementary signature. Each
point below was then traced by its loads. The issue check, for example, is
one net in the start netlist: ``_030350_`` has the complement of
``check_fail`` on every pattern, and the stop, the pointer, the nest stack,
the front end's block and the read stage's flops all read it or its
inverter. ``exit_weak`` and ``loop_taken`` have no net of their own (the
weak count's flop and the end-taken flop take them inside an AO32), so the
edits rebuild them from their parts, which do.

Rectification points
--------------------

The last column is the worst setup slack through the point, in the base
and after the stage's repair (slow corner, estimated wires, before
routing).

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 14 12

   * - base net or pin
     - base function
     - new function
     - cells added
     - slack, ps
   * - ``_030350_`` (driver removed)
     - issue check passes: not active, or no disagreement, no end line
       without a backward branch, no invalidate or full nest stack
     - also passes on weak disagreements alone at a line that may go on
       (no call or return mark, no invalidate, room in the nest stack)
     - 16: 8 XOR2 (weak counters), 4 OA22 and an AND4 (no strong
       disagreement), NAND3, NOR2, AO221
     - +42.4, +12.1
   * - ``_081997_/A`` (from ``_030348_``)
     - entry passes, the input of the ``EXITS`` flop
     - also passes on weak disagreements alone without a call or return
       mark
     - 2: AND4, OR2
     - +194.3, +96.6
   * - ``_080379_/B2,B3`` (from ``_046386_``)
     - redirect kind bit 0 takes a failed check
     - takes a failed check or a continuation
     - 4: AND4 and AND3 (continuation, shared), NAND3 (its complement,
       shared), OR2
     - +129.2, +56.1
   * - ``_080384_/A1`` (from ``_046391_``)
     - redirect kind bit 1
     - cleared by a continuation, which redirects to the successor
     - 1: AND2
     - +109.9, +58.6
   * - ``_082021_/A1,A2`` (from ``_048032_``, ``_048033_``)
     - ``read_counts_weak`` takes weak disagreements alone
     - takes the continuation
     - 0
     - +203.7, +148.7
   * - ``_081619_/B`` (from ``_046390_``)
     - the front end blocks after a path difference
     - after a path difference or a continuation
     - 1: OR2
     - +142.4, +69.0
   * - ``_020495_`` (driver removed)
     - part of the PC compare
     - also fails a weak end line that stays: registered end mark,
       continuation, backward branch and direction, and bit 56 of the PC
       word
     - 3: AND3, OR3, AND4
     - +47.7, +12.3
   * - ``_057141_/B`` (from ``_020497_``)
     - the detector trains on a line that is sent
     - not on a continuation's entry
     - 1: AND2
     - +246.1, +154.4
   * - PC macro ``wdata_in[56]`` (tie-low cell removed)
     - 0
     - the direction that capture followed at the loop branch
     - 1: AND2
     - none (tie), +530.0
   * - total
     -
     -
     - 29 added, 3 removed
     - +24.3, +12.1 (worst)

Rewrites that rest on algebra or on the base's own terms:

* The check passes as ``~active | (~exit & X) | (no_strong & exit & may_go)``
  with X the base's ``net6192`` and ``exit`` the base's term (some lane
  disagrees). With no disagreement no lane disagrees on
  a strong counter, so the first product needs no strength term, and
  ``exit & may_go`` is a NOR of the base's ``~exit`` and an early NAND.
* ``_030349_`` equals "no invalidate, no full nest stack" only while
  active. It is used in the continuation (``may_go``), which is ANDed with
  active wherever it redirects, and in the check only beside ``~active``.
* Redirect kind: bit 0 becomes bit 0 OR the continuation, and bit 1 becomes
  bit 1 AND NOT the continuation, since a failed check and a continuation
  never meet.
* The base's net for a line that is sent (``_020497_``) also feeds the
  output queue's writes, so the detector's training takes its own AND with
  the continuation flop's QN.

Iterations
----------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - edits
     - after the edit
     - after the repair
     - outcome
   * - first form: training gated at ``_020497_``
     - not timed
     -
     - 305 output-queue registers differ on random patterns (the shared
       net), mended at ``_057141_/B``
   * - continuation from the base's no-strong net ``_048032_`` (14 cells)
     - -75.3 ps
     - -75.3 ps
     - that net is four gates behind the lane disagreements
   * - no-strong term rebuilt as deep as the exit term (28 cells)
     - -38.8 ps
     - +4.8 ps, 24 resized
     - the NOR of the exit term drove three loads
   * - redirect and read-stage terms from the base's exit net (29 cells)
     - -16.5 ps
     - +12.1 ps, 22 resized
     - taken; equal on random patterns and proved by the equivalence check

The first routed trial gave each edit cell the name of its output net. The
flow's netlist writer accepted that, but the sign-off's netlist reader
refused the netlist at ``eco_loop_taken``, the one such net inside a bus
connection (a module has one name space for cells and nets). Every edit
cell now ends in ``_gate``, and the script refuses a name used for both.

Timing before routing
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path, slow corner, estimated wires
     - base
     - after the edit
     - after the repair
   * - worst setup, the issue check into the nest stack's level registers
     - +24.3 ps (``u_detector.valid[9]`` to ``u_nest_stack.level[1][5]``)
     - -16.5 ps (same ends)
     - +12.1 ps (``u_detector.start_match[4]`` to
       ``u_nest_stack.level[0][17]``)
   * - replay pointer loop (pointer to pointer, and to the read address of
       the ten macros)
     - 299.3 ps
     - 298.4 ps
     - 298.4 ps

The repair resized 22 cells and moved none. The ECO's counts are 29 added,
22 resized (51 of 150), 3 removed and 0 moved, with 550 fillers and decaps
taken out, 144 nets routed again and 0 router violations. Hold at the fast
corner on the extracted ECO was 5.1 ps with nothing to pad.

.. code-block:: text

   cells added 29, removed 3, resized 22, moved 0; fillers and decaps taken out 550
   nets routed again: 144
   replay pointer loop at slow, estimated wires: slack 299.3 ps before, 298.4 ps after the edit, 298.4 ps after the repair
   setup at slow, estimated wires: worst slack 24.3 ps before, -16.5 ps after the edit
   setup repair at slow, estimated wires: worst slack 12.1 ps after the repair
   router violations: 0

Bench seeds
-----------

Both listed misses were traced to their root in the project's simulator.

* ``+test=random +seed=9`` on release 1.1's revision: a fault of the
  model. When a misprediction arrives at the edge that ends a segment's
  pairing cycle, capture still writes that segment's banks at that edge
  and G frees the line one edge later, as the specification's capture
  rules allow. The model dropped the write. The first difference is at
  bench cycle 19668, in bank 5 of line 11 (``00018e750000109c`` written,
  the model kept ``80018cd50000109c``), which shows at cycle 20009 when a
  shorter segment reuses the line and replays lane 5 outside the mask. The
  base has the same miss at random seed 12. The ECO bench's model now
  writes the banks of such a segment (review F13). It models the banks
  only, not the line store, successor word or line control of that write.
* ``+test=backpressure +seed=4`` on the base: a gap of the stimulus. The
  program can disagree only on two inner forward branches whose counters
  settle at 00 or 01, so a strong disagreement needs a capture while the
  counter was still high, which the seed's timing decides. Seeds 1 to 40
  pass only at 3 and 27. The ECO bench tops the run up with the exits
  programs when a strength is missing, so seed 3 keeps its stimulus and
  trace (review F14).

The sign-off's bench takes at most twelve runs, so both seeds run on the
revision through ``make eco-bench-runs``, one of the revision's own checks
and a CI step. Both pass on this revision and both fail on release 1.1's
revision with its bench, with the messages above. The base's bench is
frozen and keeps both misses.

Routed trial
------------

``make eco-signoff`` in the working build of commit 4ba7214 (base as
above) took the revision through routing, the routed hold check, the final
stage, GDS and views, its whole sign-off and its own checks. Every check of
the sign-off passed but ``record``, whose figures in ``runs/signoff.csv``
are release 1.1's (the run had no ``--record``). The run of record is run
28, from a clean checkout.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  slack        36 of 36 items passed, 806 s
   PASS  bench        16 of 16 items passed, 1535 s
   PASS  coverage     3 of 3 items passed, 2096 s
   PASS  gatesim      24 of 24 items passed, 2560 s
   PASS  mutants      2 of 2 items passed, 2909 s
   FAIL  record       18 of 20 items passed, 0 s
           fail eco_cells_changed: 51, recorded as 84 (within 1.68)
   SIGNOFF FAIL vettore_lb_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   XCHECK PASS 3000 cycles, 2215 lines, 2948 cycles on hold, 46 register accesses
   SCAN PASS 16 chains, 1170 shifts at 10.0 ns
   eco-bench-runs: +test=random +seed=9 passes
   eco-bench-runs: +test=backpressure +seed=4 passes

The sign-off's figures of the trial: setup +35.3 ps in functional mode at
SS (+178.0 at TT, +230.2 at FF), hold +12.0 / +9.6 / +5.1 ps, the ECO's
counts 29 added, 22 resized, 3 removed and 0 moved, coverage 97.3% of lines
and 96.5% of branches, mutants 29 of 30 caught (survivor 5, as on the
base) and 20 of 20 in control, and the end-line figures 1.600 micro-ops per
cycle for a one-line loop and 4.000 for a loop of four lines with one weak
disagreement at the end line in every iteration.

Not done
--------

* The point queries and the iterations ran in a working folder. Their
  scripts (the kept-signal synthesis, the signature listing and the
  stage's timing without routing) are not in the repository; the edits
  they led to are, and the stage checks every named net against its
  driver.
* No per-point slack was taken after the edit and before the repair.
