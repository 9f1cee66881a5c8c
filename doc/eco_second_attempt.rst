ECO revision, second attempt: weak continuation at end lines
============================================================

Status: the read-stage form (section "Read-stage form") is **delivered as
release 1.2's ECO revision**, and the specification's "ECO revision"
section now gives its rules. Its netlist change was made by directed edits
at the base nets of the changed functions (run 27), where the analysis
script of runs 23 and 26 had not converged on it. The forms that decide at
issue, among them the form of run 23 (``eco/second_attempt``), are not
delivered: as a functional ECO on the frozen base the run 23 form added 139
cells and missed setup at the slow corner by 197.8 ps before routing, and
five more such forms missed by 121.6 ps at best (run 26). This document
stays as the record of the attempt and of the review rows F1 to F10.

Everything below changes the rules of release 1.1's revision only where it
says so. Terms are those of the specification (lines, levels, rule 4 of the line
order, capture actions E and G) and of the interface (the continuation rows
of the ECO revision's outcome table).

End lines
---------

Every forward branch of an end line was recorded not taken, since a taken
one would have ended the segment. A weak disagreement there means that E
predicts that branch taken, so E's segment ends at it and E has no backward
branch. E then gives neither the loop branch's direction nor its target or
fall-through PC. Two things are known without E.

* Rule 4 of the line order decides the loop branch without E at a confident
  level: the level goes back to its start line unless its last-iteration
  flag is set. A level that is not confident needs E's ``pred_bwd_taken``.
* The end line's successor word holds the PC of the segment that followed
  the line at capture. Capture records the direction that it followed at
  the loop branch (the entry's ``pred_bwd_taken``) in the recorded-direction
  bit of the loop branch's lane, which lies outside the checked mask (0 in
  the delivered revision). When that direction was taken (action E, first
  row), the next segment had the start PC. Only the capture that writes a
  line writes its marks and recorded directions, and a later capture that
  skips the loop as an inner loop writes no word of its lines and links only
  the end line's next-line pointer, so both stay those of the loop's own
  capture.

An end line L with weak disagreements only is therefore a weak continuation
when the level that decides it is confident, its last-iteration flag is
clear, and the capture followed the loop branch taken. The level is the top
level, or, for a one-line inner loop whose line is pushed in the cycle of
its issue, the level built from L's own trip copy. Then:

* L is sent as held, and bit 63 of its loop branch is 1, replay's direction,
  as at every replayed end line.
* Rule 4 applies as at any loop-back: the level goes back to its start line
  and counts the iteration.
* The redirect in c4 goes to L's successor PC, the start PC, with
  ``pred_hold`` 1, and the pointer waits for the first entry after it, as for
  any continuation. The start line pairs with that entry.
* E trains nothing, since it has no backward branch. The loop's detector
  entry misses the iteration, so its taken-in-a-row count falls behind the
  loop's real count by one for each continued iteration of the run.
* ``WEAK_EXITS`` counts L at the edge that ends c3, and ``REDIRECTS`` counts
  the pulse. ``EXITS`` does not count L.

The count that falls behind matters only when replay ends inside the run
and the loop is hit again. The hit loads the count into the nest level, so
a confident level then sets its last-iteration flag late by the number of
continued iterations, and replay sends the loop branch taken at the real
exit. Execute finds that misprediction and ends replay, where the delivered
revision would have exited on time. This is a weakness of the attempt. The
loop branch's PC, which a detector lookup needs, is given only by E's
backward branch.

No end line carries the last-held mark, because the segment after a
written end line completes the capture (action E) or aborts it (action G)
before a lack of free lines is looked at. The front end restarts at the
start PC with its state from before E. Between E's PC and the start PC, L's
path holds forward branches and the loop branch, whose direction the block
gives at rename, so the return stack is right for the new path.

Ends that stay
--------------

In the attempt, a line with weak disagreements only still ends replay, is
counted in ``EXITS`` and not in ``WEAK_EXITS``, and is redirected to E's PC:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - reason
   * - L has the call or return mark
     - as in the delivered revision (specification, Ends that stay): no PC
       known in time restarts the front end on replay's path
   * - L has the end mark and its level is not confident
     - rule 4 then follows E's ``pred_bwd_taken``, and E has no backward
       branch; going on would need a direction that no predictor gave
   * - L has the end mark and its level's last-iteration flag is set (the
       exit iteration)
     - the successor word holds the start PC, not the PC after the loop,
       and E gives neither; reading the right PC from the PC macro would put
       the redirect in c5. E's not-taken outcome would also not reach the
       detector, so the loop's count would stay at its run's trip and the
       next run would hit and exit at once
   * - L has the end mark and the capture followed the loop branch not taken
     - the successor word holds the PC after the loop, not the start PC
   * - L has the end mark and E has no backward branch, and L is not a weak
       continuation
     - as in the base

Where rows of both kinds apply to one line, a row in which L is not sent
wins over one in which it is, so the first line of a one-line inner loop
follows the end-mark rows. A line that an older line cancels counts in no
register. A flush at the edge that ends c4 takes priority over the
continuation's redirect, as over every redirect.

Cost
----

A one-line loop that continues at its end line in every iteration replays
one line in every four cycles at most (0.25 lines a cycle), a loop of four
lines 0.57. The attempt's bench, whose front end takes one more cycle for
its first entry after a redirect, gives 1.600 and 4.000 micro-ops per cycle
with its lines; release 1.1's revision gives 0.399 and 0.992 there, since it
ends replay at every such end line and fetch then delivers the loop (run 23).

Implementation
--------------

* ``vlb_capture``: the recorded-direction bit of the loop branch's lane
  takes the direction that the capture followed.
* ``vlb_replay_ptr``: an end line with weak disagreements only is kept when
  the level is confident, replay's direction is taken and a recorded
  direction outside the checked mask is 1; the successor redirect of a
  continuation takes priority over the alternate PC of the path difference
  that such a loop-back also shows. The flop that carries the weak-only
  term to the read stage takes ``keep_going``, and a line counts as a
  continuation in the read stage when that flop is 1 and the line was issued
  with the successor redirect; ``ev_weak_exit`` counts it, and the
  detector's ``train_valid`` leaves it out.
* ``vlb_exit_term``: as in the delivered revision.

Read-stage form
---------------

The form of run 23 puts the level's confidence, its last-iteration flag and
the recorded direction into the check at issue, which is on the base's path
from the exit term into the nest stack. The read-stage form
(``eco/second_attempt/rtl_read_stage.patch``) keeps them out of the issue
cycle and gives the same outcomes at the ports:

* At issue, an end line with weak disagreements alone is not failed: it is
  issued as a continuation (the level steps, the successor redirect is set
  up, the pointer waits). Only an end line without a backward branch in E
  and without weak disagreements fails there, as in the base.
* Capture writes the direction that it followed at the loop branch into bit
  56 of the line's PC word, which the base leaves 0, instead of the
  recorded-direction bit of the loop branch's lane.
* In c3 the line goes on when E had no backward branch, replay's registered
  direction is taken (which, without a backward branch in E, also means a
  confident level with its last-iteration flag clear) and bit 56 of its PC
  word is 1. Any other such line fails the PC check in c3: it is not sent,
  trains nothing, is counted in ``EXITS`` and not in ``WEAK_EXITS``, and its
  redirect in c4 goes to E's PC with ``pred_hold`` 0, as in the table above.
* Two differences from the draft: an end line whose E has a backward branch
  and weak disagreements, which the segment rules exclude, stays; and the
  nest stack takes a staying line's step in c2 and is cleared with the end,
  so ``STATUS`` can show the stepped depth in the two cycles before the end,
  as after any failed PC check.

On its RTL, the attempt's bench passes all twelve runs in the project's
simulator, and the sign-off's function checks pass (lock, design, bench 16
of 16, coverage 97.3% of lines and 96.5% of branches, mutants 29 of 30 and
20 of 20 in control, survivor 5 as on the base; figures 1.600 and 4.000
micro-ops per cycle). Its logic patch did not converge (run 26): the first
round gave 19 cells but left 16 registers and a clock-gate enable of one
output-queue slot different under the equivalence check, and the second round,
with those registers rebuilt, gave 244 cells, 48 of its points being 3-gate
copies at the redirect PC's registers. The analysis rebuilt the output
queue's writes and the redirect PC register by register, where the form
changes only nets that feed them. Run 27 edits those nets instead, one each,
and the equivalence check proves the result in one pass.
