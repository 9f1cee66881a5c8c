Design review
=============

The plan was reviewed twice before the RTL, by reading it against the
requirements and working concrete cases through it. The first review split
the work into ordinary operation (O), limits, errors and mode changes (L), and
budgets (B). The second review (R) came from a further reading of the plan, and the third (S)
reviewed the specification that the plan and the first two reviews led to.
Each row gives the failing case, its severity, what changed in the
specification, and the bench run or flow run that covers it. Bench runs are
named as in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 20-trip one-line inner loop inside an outer body. At the exit
       iteration replay pops to the continuation, but the predictor's counter
       is strongly taken, so its entry has the loop start PC. The PC check
       fails, replay ends, and execute mispredicts on every outer iteration.
     - serious
     - A confident trip predictor decides the end line. Where replay's path
       differs from the predictor's, the line is sent and the predictor is
       redirected onto replay's path with ``pred_hold`` kept high.
     - run nest
   * - O2
     - A part-held body with rename stalls: entries already taken by the port
       were lost at hand-back, and fetch resumed three lines late. At the
       start, line 0 could be delivered twice.
     - serious
     - The block is in line. The hit is a segment from decode that passes on,
       replay continues after it, decode lines in flight are dropped, and a
       predictor queue pairs entries with replayed lines. Every end of replay
       names the first line not sent on ``pred_redirect``.
     - runs backpressure, exits
   * - O3
     - A registered ``replay_ready`` sends a line twice or loses it.
     - serious
     - The output register pops on the live ready; a queue behind it and
       credits keep ready out of the pointer loop.
     - run backpressure
   * - O4, L2
     - The ECO could not make replay continue, since the predictor follows its
       own direction and the next PC check fails.
     - serious
     - The base has the redirect of O1 and keeps all 16 counter bits; the ECO
       redirects onto replay's path. The ECO revision has its own traces.
     - run weak (base half)
   * - O5, B1
     - A 12-micro-op body decoded as 8 and 4 replays 6 micro-ops a cycle, and
       64 lines of four hold 256 micro-ops.
     - serious
     - Not changed: each line has one PC and all ten macros share one read
       address, which rules out packing. The target is one line a cycle,
       7.2 G micro-ops/s on full lines; shorter loops are reported beside it.
     - run workload
   * - L1
     - The loop branch in lane 5: on the exit iteration decode's segment runs
       to lane 7, so micro-ops after the branch were lost or repeated.
     - serious
     - A backward branch always ends its segment (see R3); the continuation
       starts at the fall-through PC.
     - run lanes
   * - L3
     - ``core_rst_n`` falls in mid-cycle while ``fill_valid`` and
       ``fill_ready`` are high: decode sees a transfer that cleared logic never
       took, and handshake outputs can go metastable.
     - serious
     - Each reset is synchronized; every handshake output is 0 in every cycle
       of the synchronized reset.
     - runs reset_core, reset_cfg
   * - B2
     - A one-line inner loop predicted to run once must decide its exit in the
       entry cycle, but the loop tag is in a macro read a cycle later.
     - serious
     - Line control keeps a trip copy for each loop-start line; each nest
       level has a registered last-iteration flag.
     - run nest; placed timing of the pointer loop
   * - O6
     - A call line had no stored return line when a leaf is reused.
     - minor
     - Body lines go upward and leaf lines downward, so the return line is
       the call line plus one.
     - run calls
   * - O7
     - One predictor entry for a fetch block that decodes to two lines.
     - minor
     - The interface gives one entry per segment.
     - all runs (stream rules)
   * - L4
     - An entry could not be refused once the port had taken it.
     - minor
     - Covered by the redirect of O2.
     - run backpressure
   * - L5
     - Unloaded counter strength bits would be removed by synthesis.
     - minor
     - Registers are kept in synthesis; the bits feed the exit term.
     - synthesis report
   * - L6
     - The ECO netlist cannot match the base traces.
     - minor
     - The ECO revision has its own reference traces.
     - ECO trace comparison
   * - L7
     - Setting ``TRIP_ENTRIES`` after the first release changes the traces.
     - minor
     - It is set before the first release.
     - first release
   * - B3
     - The loop margin was about 90 ps with realistic figures.
     - minor
     - The budget counts the scan flop's inverter, derates and the macro clock
       offset, and uses a one-hot select.
     - placed timing of the pointer loop
   * - B4
     - No hold margin into the macros at the fast corner.
     - minor
     - The macro clock pins are clocked early by design.
     - hold at the fast corner
   * - B5
     - The output queue depth works only behind a separate output register.
     - minor
     - As O3.
     - run backpressure
   * - B6
     - One row of ten macros (154 um) does not fit a core about 167 um wide.
     - minor
     - Two rows of five.
     - floorplan check
   * - B7
     - Pin counts were off (208 macro signal pins, 52 resolution pins).
     - minor
     - Tables corrected.
     - floorplan check
   * - R1
     - The predictor's backward outcome chooses a loop exit, but the end
       line's branch micro-op still says taken, so execute either misses a
       misprediction or reports a false one.
     - serious
     - Bit 63 of every replayed end line's branch is written with the
       direction replay follows, whichever predictor decided it.
     - run lanes
   * - R2
     - A forward branch predicted taken at the hit segment skips a held line;
       the PC check fails and fetch was sent to the skipped line.
     - serious
     - A PC mismatch redirects to the paired entry's PC, the predictor's path.
     - run exits
   * - R3
     - The micro-ops after a loop branch in its segment are lost at loop exit.
     - serious
     - A backward branch ends its segment and its predictor entry whether
       taken or not.
     - run lanes
   * - R4
     - Held loops outlive a change of code or address space.
     - serious
     - An invalidate handshake (``pred_inval_valid``, ``pred_inval_ready``)
       and the ``INVAL`` register clear every held body.
     - run inval
   * - R5
     - Old decode lines cannot be told from refetched ones after a redirect.
     - serious
     - ``pred_redirect`` flushes the front end in its own cycle, as a
       misprediction does; the block drops fill transfers while replay lasts
       and any transfer in the redirect cycle.
     - runs exits, backpressure
   * - R6
     - A hit in the middle of a run starts the trip count afresh and overrides
       a correct exit.
     - serious
     - The detector's taken-in-a-row count is 8 bits, trained by every
       consumed entry, and loads the nest level's iteration count at a hit.
     - run nest
   * - S1
     - A forward-branch end of replay left stale entries in the predictor
       queue, so the refetched segment paired with the wrong entry.
     - serious
     - Every redirect, for any cause, empties the predictor queue, including
       entries taken at its own edge.
     - runs exits, random
   * - S2
     - A hit on a one-line body, or on a body whose first line is a call, had
       no defined successor, and the hit segment's bit 63 cannot be rewritten.
     - serious
     - The hit segment is treated as the body's first line, and its own end
       decision follows its entry's direction.
     - runs nest, lanes
   * - S3
     - A held inner loop whose start lies inside a segment of the outer body
       leaves a copied end line whose backward branch nothing checks.
     - serious
     - Every conditional branch of a line is checked against the predictor,
       except the loop branch of an end line. The extra inner iteration that
       such a body replays costs a misprediction per outer iteration, and is
       listed as a known weakness.
     - run random; capture run, case ``inner_inside`` (run 38)
   * - S4
     - Action E took any arrival of the start PC, such as after a backward
       jump, and an inner loop left by a break kept capture skipping.
     - serious
     - E needs the loop branch in the last line; the start PC after any other
       line, or 256 skipped segments, is G.
     - run random
   * - S5
     - An ``INVAL`` write ended replay with no redirect, so fetch resumed past
       the loop and micro-ops were lost.
     - serious
     - An ``INVAL`` write ends replay by a hand-back; an invalidate transfer
       comes with the core's own flush, and the core resets its front end with
       the block.
     - runs regs, inval
   * - S6
     - Check priority between consecutive lines was undefined, and detector
       training of unsent lines counted entries twice.
     - serious
     - The oldest line's check wins, later lines are cancelled, and only the
       entries of sent lines train the detector. All redirects go out in c4.
     - run exits
   * - S7
     - Setting the previous line's next-line pointer overwrote the links of a
       reused leaf and of an inner loop.
     - serious
     - Capture keeps a link register.
     - runs calls, nest
   * - S8
     - A held loop right after a return, or two inner loops in a row, had no
       defined capture, and a hand-back after an exit used the loop-back PC.
     - serious
     - A loop start right after a return is F; a continuation may be another
       held loop; an exit without continuation hands back to the fall-through
       PC.
     - runs calls, nest
   * - S9
     - The ECO's continuation was not specified, and the obvious change lets
       the next PC check send fetch to the wrong path.
     - serious
     - The specification gives the ECO as a path difference with a redirect
       to the line's successor PC.
     - run weak (ECO revision)
   * - S10
     - A loop of trip 3 always ended its capture with the branch not taken,
       so it was never held.
     - serious
     - A not-taken loop branch at the end of the first captured iteration
       holds the body, with no hit.
     - run nest
   * - S11
     - The output queue depth and the credit rule were missing; four slots cap
       pass-through at four lines in five cycles.
     - serious
     - Five slots, with the rule given.
     - run workload
   * - S12
     - The edge timing of a misprediction was open.
     - serious
     - Given edge by edge in the interface.
     - run exits
   * - S13
     - A push needed a second line-control read in the pointer loop, and the
       budget put the macro address in series with the loop.
     - serious
     - A loop-start line pushes in the cycle in which the pointer holds it;
       the budget has the loop and the address as two paths.
     - placed timing of the pointer loop
   * - S14
     - Trip-predictor first lines and call-tracker entries outlived a clear,
       and a new first line's trip copy was never set.
     - minor
     - Cleared or loaded as the specification now says.
     - runs inval, random
   * - S15
     - Trip-predictor collisions and tag aliasing were unordered.
     - minor
     - The allocation wins; aliasing is stated as a known weakness.
     - none (by construction)
   * - S16
     - ``CTRL.ENABLE`` during FILL, re-arming and the clear order were open.
     - minor
     - Stated in the capture rules.
     - run regs
   * - S17
     - A register behind a clock gate that is off in reset keeps its state.
     - minor
     - The synchronized reset is in such gates' enables.
     - runs reset_core, and the four-state check
   * - S18
     - Counter definitions were inconsistent.
     - minor
     - Stated per counter.
     - run regs
   * - S19
     - The pointer stack never holds more than one return line, since leaf
       regions hold no call.
     - minor
     - A single return register.
     - run calls
   * - S20
     - The latency holds only with the entry queued and room at the output.
     - minor
     - Conditions stated; the bench counts the latency only under them.
     - run workload

The ``WEAK_EXITS`` counter (interface, Registers) was added after the first
whole sign-off, where the structure check showed that the counters' strength
bits reached nothing and synthesis had dropped their flops. It adds one
counter and changes no cycle of replay (the replay traces still match). It
was not put through a separate review.

ECO revision review
-------------------

The sections "ECO revision" of the specification and the interface were
reviewed in the same way, against the requirements alone. Each row below is
one fault found there (E), with its failing case. The ECO bench is the patched testbench of the ECO revision, and
its directed cases run in its weak run (programs ``eco_top``, ``eco_nest``,
``eco_train``, ``eco_marks``, ``eco_held`` and ``eco_steady``).

These rows reviewed release 1.1's revision. Release 1.2 goes on past an end
line with weak disagreements where the entry has no backward branch, the
level goes back and the capture followed the loop branch taken (F11 and F12
below). That replaces the end-line part of the fixes of E1, E3 and E7. The
call and return lines of E2 and E13 are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An end line whose forward branch has a weak counter predicting taken:
       the entry's segment ends there without a backward branch, and replay
       ends, so the requirement that only a strong counter ends replay is
       missed at every end line and nest exit.
     - high
     - None in the logic. The next line's PC is in the PC macro, and a second
       read would move this redirect to c5 with state the base lacks. The
       base's end is kept and stated as a deviation, with its reason.
     - ECO bench, ``eco_marks`` (end line)
   * - E2
     - A return line with a weak disagreement ends replay, for the same
       requirement.
     - high
     - None in the logic. The right PC is that of the line in the return
       register, not read in time, since a leaf can be shared. Kept and
       stated as a deviation.
     - ECO bench, ``eco_marks`` (return line)
   * - E3
     - The rows of a continuation at an end line need an entry that has both
       a weak forward disagreement and the loop branch, which no stream that
       keeps the rules gives.
     - medium
     - Those rows and their select are gone. A weak disagreement at an end
       line ends replay whatever the entry holds.
     - ECO bench, ``eco_marks``
   * - E4
     - A two-line loop that continues once in every iteration replays 2
       lines in 5 cycles, against one line a cycle.
     - high
     - The cost is stated: n lines in n + 3k cycles at best. The sustained
       workload's loop has no forward branch, so its figure holds in both
       revisions.
     - ECO bench, ``eco_steady`` (4 lines in 8 cycles with the bench's front
       end)
   * - E5
     - A lane past the end of the entry's segment decides the outcome, but
       its counter value was not given.
     - medium
     - The field is compared as the port gives it, in both revisions; the
       port rule and a table row say so.
     - ECO bench, ``eco_top`` (lane 6 behind a weak lane 2)
   * - E6
     - ``WEAK_EXITS`` when the PC check fails: the check is known only in
       c3.
     - medium
     - The count at the edge that ends c3 needs the PC check of c3 passed.
     - ECO bench, register reads after each program
   * - E7
     - ``EXITS`` was not given for lines that are sent and then end replay.
     - medium
     - A continued last-held line hands back, counted in ``WEAK_EXITS`` and
       not in ``EXITS``. The end-line rows are gone (E3).
     - ECO bench, ``eco_held``
   * - E8
     - Several ends at one line (a full nest stack or a waiting ``INVAL``
       write with a disagreement) had no counter rule.
     - medium
     - One table of ends with the counters for each. Each counter counts its
       own causes; the base model now counts ``EXITS`` at a full stack as the
       base RTL does.
     - none: the bench holds no five-level nest and writes ``INVAL`` only
       while the block is idle
   * - E9
     - The base RTL counts ``WEAK_EXITS`` where the base model does not (an
       end line without a backward branch, a full stack, a waiting
       ``INVAL``), and the base figure overstates the ECO's gain.
     - medium
     - The specification gives what the base RTL counts, and the base model
       matches it. The base figure is stated as an upper bound. Only the
       port trace is the same in both revisions.
     - base runs (none reaches these cases); ECO bench register reads
   * - E10
     - "Invalidate transfer" and "``INVAL`` write waiting" could be read as
       one event, with three outcomes.
     - medium
     - The port transfer and the register write are named apart. The
       write's cycle is given and its order against a weak line is free.
     - ECO bench, invalidate transfers at the edges that end c1 to c4 of a
       continued line; the ``INVAL`` write: none (as E8)
   * - E11
     - Detector training of a continued line flushed at the edge that ends
       c3 was open.
     - medium
     - A continued line's entry trains nothing (E12), so there is nothing
       to flush.
     - ECO bench, ``eco_train``
   * - E12
     - The entry of a continued line whose recorded taken branch the
       predictor calls not taken trains the detector with a backward branch
       that the core never runs.
     - medium
     - A continued line's entry trains nothing.
     - ECO bench, ``eco_train`` (a line that trains arms a false capture)
   * - E13
     - A continuation at a call line redirects to the callee, whose return
       address the front end never learns.
     - medium
     - A weak disagreement at a call line ends replay, stated with the end
       and return lines. At other lines the front end restarts with its
       state from before the entry, return stack included.
     - ECO bench, ``eco_marks`` (call line)
   * - E14
     - Nothing drives ``keep_going`` in the base, so synthesis removed the
       logic it drives, and the ECO must build it again.
     - medium
     - Stated. A synthesis of the exit term and replay pointer gives 1,474
       cells in both revisions, with about 15 cells of other types added and
       15 removed, far inside the 150-cell limit (estimate).
     - the ECO stage's cell count
   * - E15
     - A front end that transfers an old-path entry after the redirect was
       not ruled out.
     - low
     - The base rule (every transfer after the redirect is on the new path)
       is cited, with its consequence.
     - all ECO bench programs (stream checks)
   * - E16
     - "Nothing is issued in c3 and c4" left out c5.
     - low
     - The pointer issues nothing until the cycle after the first new entry,
       c6 at the earliest.
     - ECO bench, ``eco_steady`` (8-cycle period)
   * - E17
     - The redirect PC was "the segment that followed L" in one document and
       "the line that replay takes" in the other.
     - low
     - L's successor PC in both, which is also the next line's PC.
     - ECO bench, redirect PC of every continuation
   * - E18
     - "``WEAK_EXITS`` has already counted L" at a flush at the edge that
       ends c3 was unclear.
     - low
     - Counted at that edge whatever the flush.
     - ECO bench, invalidate at the edge that ends c3

Review of the second attempt at end lines
-----------------------------------------

The draft of the second attempt at weak end lines ("ECO revision, second
attempt", run 23) was reviewed against the requirements and that draft
alone, with concrete cases: a one-line loop, the exit iteration, a level
that turns confident in mid-replay, an inner loop's end line in a nest, a
last-held end line, rename backpressure, and a misprediction or invalidate
at the edges that end c2 to c4. Each row below is one finding (F). The
attempt's bench is ``eco/second_attempt/tb.patch``. Its weak run
(``+test=weak``) holds the directed end-line cases and passed on the
attempt's RTL (run 23).

Release 1.2 delivers the read-stage form of the attempt (specification, ECO
revision), so these rows now apply to the delivered revision. Its ECO bench
is the attempt's bench with the changes of F13 and F14. Rows F11 and F12 are
where the read-stage form differs from the draft, and F13 and F14 were found
in the bench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - After continued loop-backs the loop's detector entry trains nothing,
       so its taken-in-a-row count falls behind; a later hit in the same run
       sets the last-iteration flag late and replay mispredicts the exit.
     - high
     - Not fixed: the loop branch's PC that a detector lookup needs is given
       only by E's backward branch. Stated as a weakness of the revision
       (specification, ECO revision).
     - ECO bench, model of the detector (its count agrees with the RTL)
   * - F2
     - A continuation at the exit iteration would leave the loop's count at
       its run's trip, and the next run would hit and exit at once.
     - high
     - The exit iteration is an end that stays, with that reason.
     - ECO bench, end-line case at the exit iteration
   * - F3
     - The draft said both that ``EXITS`` counts the weak ends kept and that
       the counters equal the base's.
     - medium
     - The counters' rule is written once, for each kind of line.
     - ECO bench, register reads at the end of each run
   * - F4
     - Two rows of the outcome table applied to the first line of a one-line
       inner loop, with different outcomes.
     - medium
     - A row in which L is not sent wins.
     - ECO bench, one-line inner loops with weak and strong counters
   * - F5
     - A later capture that skips the loop as an inner loop might overwrite
       the end line's successor word.
     - medium
     - Stated: that capture links only the end line's next-line pointer.
     - ECO bench, inner loop in a nest
   * - F6
     - An invalidate transfer at the edge that ends c4 meets the
       continuation's redirect.
     - medium
     - The core's flush takes priority, as over every redirect.
     - ECO bench, flush at each edge of a continuation
   * - F7
     - The counters of a line cancelled by an older line were not given.
     - low
     - It counts in no register.
     - no directed case; the model's counters in the weak run
   * - F8
     - The front end's restart state at a hand-back after a last-held line
       was not given.
     - low
     - State from before E, return stack included, also at the hand-back;
       no end line carries the last-held mark.
     - ECO bench, front-end restart check
   * - F9
     - The cell count of the change on the routed base was not estimated.
     - medium
     - Measured: 139 cells added; the attempt missed setup (run 23). Six
       more RTL forms gave 19 to 260 cells and none closed (run 26). Release
       1.2 makes the read-stage form as directed edits on the routed base
       (run 27).
     - runs 23, 26 and 27
   * - F10
     - Wording: "up to the first continuation of a run" where the traces
       differ from the first continuation of a test.
     - low
     - Reworded in the draft and in the specification (ECO revision).
     - trace comparison (delivered revision)
   * - F11
     - Release 1.2 decides an end line with weak disagreements only in the
       read stage, from registered terms and the PC word, where the draft
       decided it at issue. The line then takes its nest-stack step in c2,
       which ``STATUS`` can show for two cycles before the end. Where such
       a line stays and also meets a full nest stack or a waiting ``INVAL``
       write, the draft counted it in ``EXITS`` and release 1.2 does not.
     - low
     - Stated in the specification (ECO revision, Ends that stay and
       Implementation) and in the interface's outcome table. Apart from
       F12, the ports and the cycle of each redirect are those of the draft.
     - ECO bench, weak run. Its end-line programs check that each case is
       reached at each kind of level, except the exit iteration of a
       one-line inner loop and a capture that left an inner loop of several
       lines. The bench reads ``STATUS`` only after each program. The full
       stack and the ``INVAL`` write are not reached (as E8), and at a full
       stack the model still counts ``EXITS`` as the draft did
   * - F12
     - An entry with a backward branch that pairs with an end line and
       disagrees with it weakly breaks the segment rules. The draft let such
       a line go on at a confident level.
     - low
     - Such a line stays, as the specification (Ends that stay) and the
       interface (Rules for the core) state.
     - none. The bench's front end keeps the segment rules, and its model
       would let such a line go on
   * - F13
     - The model did not write the banks of a segment whose pairing cycle
       ends at a flush edge, which the RTL writes before G frees the line
       (random seed 9 on release 1.1's revision, first difference at bench
       cycle 19668 in bank 5 of line 11).
     - low
     - The base bench's model now runs such a segment through the capture
       step and keeps every line write of that edge: the new line's line
       store, banks and line-control row, the link and any last-held mark,
       and the successor word of the line before. Both ECO benches take it
       from the base. Random seed 12 failed on the base at cycle 14557 (lane
       5 of line 12) and now passes.
     - ``+test=inval +line_view``, which compares the writes of such an edge
       with the block's own lines and fails on the banks-only model at cycle
       20069; random seeds 12 and 9. Both are extra bench runs of every
       revision (``make bench-runs``, ``make eco-bench-runs``)
   * - F14
     - The backpressure run depends on the seed's timing for a strong and a
       weak disagreement. With the sign-off's bench, seeds 1 to 40 pass only
       for 3 and 27.
     - low
     - The base bench tops up with the exits programs when a strength is
       missing, and the ECO benches take it from the base. Seeds 1 to 40
       pass on the base.
     - ``+test=backpressure +seed=4``, an extra bench run of every
       revision

One more case came from writing the attempt's bench: a hit entry with no
backward branch. The specification (Hits) now says that it counts as not
taken, as the base does.

Review of the capture-leak revision
-----------------------------------

The capture leak was found by reading the RTL, and the probe of the capture
leak then drove each end of a capture into the cycle that replaces its
armed detector entry. Each row below is one case (L) that the rule of the
capture-leak revision (specification, Capture-leak revision) touches. Lines
lost are out of 64, on the base and release 1.2's revision.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - F at a callee that is not a leaf, whose loop branch replaces the
       armed entry: nothing held, 2 lines kept until the next array clear,
       invalidate or reset.
     - medium
     - The capture-leak revision frees the lines and the tracker entries at
       that end.
     - probe path ``callee`` on every revision; weak run, case ``callee``
   * - L2
     - F after a return, the next segment replacing the armed entry: 3
       lines kept.
     - medium
     - The same.
     - probe path ``return``; weak run, case ``return``
   * - L3
     - F after an indirect jump: 3 lines kept.
     - medium
     - The same.
     - probe path ``indirect``; weak run, case ``indirect``
   * - L4
     - F with no free line, the segment that finds none replacing the armed
       entry: all 64 lines kept until the next capture start clears the
       array.
     - medium
     - The same.
     - probe path ``no_free``; weak run, case ``no_free``
   * - L5
     - E with the loop branch not taken, the next segment replacing the
       armed entry: 2 lines kept, nothing learnt.
     - medium
     - The same.
     - probe path ``not_taken``; weak run, case ``not_taken``
   * - L6
     - E with the loop branch taken.
     - none
     - Cannot meet the replacement: its last segment has the start PC and
       no backward branch but the loop branch, which finds the armed entry.
     - no test; the reason is in the specification
   * - L7
     - The model ends a capture with G in the cycle of a replacement that
       does not end it, where the RTL writes that segment and aborts a cycle
       later. The model then skips that segment's banks and would allow a
       hit in the next cycle, which the RTL does not.
     - low
     - Not fixed; no bench run is known to reach it. The rule of the
       revision does not change that cycle.
     - none
   * - L8
     - Other F ends that could meet a replacement (a non-leaf end in the
       leaf and skipped-leaf phases, an inner loop that cannot be linked)
       were not driven.
     - low
     - Not probed. They end through the same ``capture_ends`` term that the
       rule reads.
     - none

