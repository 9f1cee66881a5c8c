Run 20: the lanes outside replay_mask, and mutant 24 of the default draw
========================================================================

Mutant 24 of the sign-off's default draw (``rtl/vlb_capture.sv:318``, "bit 0
of a constant inverted in 'abort = 1'b1;', in the logic of
u_capture.write_leaf") had survived every run since run 13. In the mutated
netlist the constant is write_leaf's value in the branch that ends capture
on a flush, a blocked cycle, a lost armed entry or a missing predictor
entry, so the mutant writes the fill register's segment to the top free leaf
line in that cycle. That line is free, so no valid lane ever reads the
write. It shows only where a later, shorter segment at that line leaves the
written banks in place and replay gives them to the lanes outside
``replay_mask``.

The bench's answer
------------------

Commit 26212fb. The model keeps each line's eight banks as the capture
packs them (a segment of n micro-ops writes banks 0 to n-1) and predicts
what the read side gives a lane outside the mask: the bank of its rank, the
number of valid lanes below it (specification, Micro-op array and line
store). A bank counts as known once the model has seen it written since the
bench began, and only known banks are checked. The inval run gains a
directed part: a loop that calls a leaf of eight micro-ops (held at line
63), an invalidate in the capture of a loop of long segments, and a loop
that calls a leaf of four micro-ops in lanes 0 to 3, held again at line 63,
whose lanes 4 to 7 must carry the first leaf's word of bank 4. The part
checks that each of the three steps took place. Commit 36c67ec writes the
inval run's reference trace again from the first release's RTL (10,764
transfers; the first 10,618 equal the old reference), and ``make
trace-check`` passes on all 12 runs.

On a copy of the RTL with ``write_leaf = 1'b1`` added to that branch, the
inval run fails:

.. code-block:: text

   BENCH FAIL lane 4 outside the mask is 80019dcc0000f820, expected 00019cb40000f410 from the line's banks (line 63) (test inval, cycle 19320, 21520000)

Lanes outside the mask checked per run on the base (project simulator):
workload 670, nest 510, lanes 720, backpressure 429, exits 14,460, calls
269, reset_core 324, reset_cfg 276, regs 0, inval 22,825, random 5,937,
weak 0 (2,722 on the ECO revision). All 12 runs pass on the base, on the
ECO revision and on the first release's RTL.

Sign-off, function checks
-------------------------

``signoff run ... --only lock,design,bench,coverage,mutants``, each with
its own ``--out``, on commit 26212fb's bench (the ECO revision's sources
from ``make eco-sources ECO_BUILD=build/eco_rev``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 150 s
           note: survivor 5 (all): rtl/vlb_replay_align.sv:129: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass

   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only ... mutants``
     - bench of b214561
     - bench of 26212fb
   * - base, default draw
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20 (24 caught by the inval run)
   * - base, seed 1
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - ECO revision, default draw
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ECO revision, seed 1
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The one survivor of the default draw, mutant 5, is proved equal to the
design by ``make mutant-proofs``. The seed 1 draw keeps its survivors 24
(capture phase bit 1), 92 (arming in the cycle of an ``INVAL`` register
write) and 109 (the register port's settle wait), as in run 18.

Mutant 24 of the seed 1 draw holds bit 1 of the capture phase at 0 in one
``$eq`` cell of the mutated netlist: the case compare of the phase with 4
(``PHASE_SKIP_INNER``), in the logic of ``do_link_next`` alone, so that
phase 6 would also take that branch's value there. The phase is reset to 0
and only takes the values 0 to 5. ``tests/mutants/equivalent.txt`` now
renders it in the RTL as ``do_link_next = held_first`` under phase 6 and
``fall_match`` in the case's default branch, and ``make mutant-proofs``
(the miter of the design against the mutated copy from zero, macros,
synchronizers and the register port's cfg side cut out; signal
correspondence by induction, then ABC's ``dprove``) gives:

.. code-block:: text

   mutant 5: equivalent, as expected
   mutant seed1_24: equivalent, as expected
   mutant damage: different, as expected
   3 passed, 0 failed

about ten minutes in all. A broader copy, in which every signal of the case
takes the branch at phase 6, was also proved equal (13 minutes, not kept).
Mutants 92 and 109 of that draw stay uncaught, for the reasons in run 18. Coverage
stays at 96.5% of lines and 96.3% of branches, and bench and coverage pass
on both revisions.

``--only gatesim`` on run 16's build with this bench: 24 of 24 items (the
synthesized and the final netlist, 247 s).

Not covered by this run: a whole sign-off with this bench; run 21 makes one.
