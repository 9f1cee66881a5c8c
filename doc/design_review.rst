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
     - run random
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
