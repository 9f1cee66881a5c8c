Run 26: more RTL forms of the second attempt at weak end lines, judged before routing
======================================================================================

The second attempt (run 23, "ECO revision, second attempt") missed setup
because its continuation term sat in the issue check, on the base's path
from the exit term into the nest stack. This run tried six other RTL forms
of the same rule as the functional ECO on the base's routed database, in
working builds at commit 76b6092 with the base rebuilt from that commit
(``make eco``, release 1.1.1's base). None closed; release 1.1's ECO
revision stays the delivered one, and nothing in the base, the delivered
revision, the constraints or the committed scripts changed for this run.

Each form was run as

.. code-block:: text

   make functional-eco ECO_BUILD=build/eco_X ECO_PATCH_PREVIOUS=1 \
       ECO_PATCHES="FORM.patch eco/second_attempt/tb.patch"

and the attempt's bench (``eco/second_attempt/tb.patch``) passed all twelve
runs on each form's RTL in the project's simulator before its ECO stage.
The working builds' logs are not kept in the repository; the figures below
were read from them.

Forms and outcomes
------------------

Setup is the stage's worst slack at the slow corner on estimated wires
before routing (the base: +24.3 ps); "script" says which analysis script
made the logic patch (committed: ``scripts/eco_patch.py`` as committed;
run 26: with ``eco/second_attempt/eco_patch_run26.diff`` applied, below).

.. list-table::
   :header-rows: 1
   :widths: 32 10 22 36

   * - form
     - script
     - patch
     - outcome
   * - decision at issue, carried into the read stage's flops only (not
       into the nest stack or the pointer)
     - committed
     - round 3: 147 added, 27 removed
     - stopped by the script's own check on fresh patterns (1 register
       differed); not timed
   * - as above, weak count from the continuation flop
     - committed
     - 3 rounds: 164 added, 65 removed
     - -164.1 ps into ``read_kind[0]`` through the copied issue check
   * - as above
     - run 26
     - 3 rounds: 142 added, 61 removed
     - -177.3 ps into ``read_kind[0]``; pointer loop 278.1 ps
   * - as above, without the kept net of the continuation term
     - committed
     - 3 rounds: 197 added, 64 removed
     - over the cell budget; -122.2 ps into ``read_kind[0]``
   * - as above, kept nets for the new terms and the base's redirect kind
     - committed and run 26 (equal patches)
     - 2 rounds: 102 added, 24 removed
     - -121.6 ps into the nest stack's level registers through the copied
       issue check (one OA331 of size 1 driving 9 fF); pointer loop 262.7 ps
   * - decision in the read stage, recorded direction read from the line's
       row at issue
     - run 26
     - round 1: 260 added, 125 removed
     - stopped: 48 of its points are 3-gate copies at the redirect PC's
       registers
   * - decision in the read stage through the PC check, recorded direction
       in bit 56 of the PC word (``eco/second_attempt/rtl_read_stage.patch``)
     - run 26
     - round 1: 19 added, 11 removed, not equal; round 2: 244 added, 185
       removed, not equal
     - stopped after round 2 (below)

No form was resized or moved by the stage's repair: where a form reached
the repair, it found no size change that helped (the repair changes only
the cells of failing paths and moves none, as for the delivered revision).

Cause
-----

The base has no net with the function of the new terms, so the analysis
copies them from the resynthesized netlist, with that netlist's structure.
Where the copied logic meets the issue check (every form that decides at
issue), it lands one to three gates behind the base's check, which already
had 24 ps of slack into the nest stack; the stage's repair may only resize.
The read-stage forms keep that path as the base has it, but their change
reaches many registers (the output queue's writes, the redirect PC), and
the analysis, matching nets by simulated signatures, rebuilds those one by
one: 19 cells in the first round were not enough for the equivalence check,
and the second round grew to 244.

The read-stage form is the nearest to closing. On its RTL the attempt's
bench passes, and the sign-off's function checks pass with it (``signoff run
signoff/vettore_lb_eco.toml -D eco=build/eco_n --only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 97.3% of
lines and 96.5% of branches, mutants 29 of 30 (survivor 5, as on the base)
and 20 of 20 in control, end-line figures 1.600 and 4.000 micro-ops per
cycle. Its rule and its two differences from the draft are in "ECO
revision, second attempt" (Read-stage form).

Analysis script
---------------

Four changes to the analysis script were made for this run, in a working
copy, and are kept as ``eco/second_attempt/eco_patch_run26.diff``, not in
``scripts/eco_patch.py``, because release 1.1's ECO revision was made with
the committed script and was not run again:

* a new net may take a base net of the complement function through one
  inverter, where the solver proves it;
* a new net that the patterns seldom move may take a base net of equal
  signature where the solver proves the match (before, it was always
  copied);
* registers that the script's own check on fresh patterns finds different
  are left to the round's equivalence check, which names them for the next
  round, instead of failing the stage;
* a clock gate that the equivalence check names as "<instance> input" is
  rebuilt at its data pins (before, the round failed), and the popcount of
  signatures uses ``int.bit_count`` (the same results; the read-stage form's
  first round took 14 minutes before and 3 after).

Decision
--------

The run was stopped after the read-stage form's second round. One more
form or round, then a clean ``make signoff`` of both revisions (about two
hours) and the release runs did not fit the time left, and a revision that
is not signed off is not delivered. No layout picture was drawn: no form
reached a final layout.
