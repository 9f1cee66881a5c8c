# Vettore-LB

Vettore-LB is the loop replay buffer of a server core's front end. It sits
between decode and rename, captures loops (with nested loops and called leaf
functions) into ten 64x64 two-port macros, and replays them to rename at one
line of eight micro-ops per cycle while fetch and decode idle. It is one flat
block, `vettore_lb`, in ASAP7 at 900 MHz, with about 50,000 standard cells.

![Routed layout of vettore_lb, runs 40, 41 and 43](doc/layout.png)

The capture-leak revision's layout of release 2.1.1 (runs 41 and 43) is in
`doc/layout_eco2.png`, and that of release 1.2's ECO revision on release
1.3's base (run 28) in `doc/layout_eco.png`.

Release 2.1.1 delivers two revisions, both **signed off** at the same
targets: the base and the capture-leak revision `vettore_lb_eco2`. One
`make signoff` from a clean checkout of 396d24d gave SIGNOFF PASS for both,
and every one of the project's own checks passed, the views' timing check
among them (run 43); `signoff run --release` gave SIGNOFF PASS for both on
that build (run 44). The layouts and netlists are release 2.1's byte for
byte, and so are the sign-off figures. The timing models are written anew:
they time the inputs of a gate that carry one signal one by one, as the
flat block's timer and the sign-off do, and agree with the flat block
within 2.8 ps in every port group at every corner. Release 2.1 was not
signed off: its models read the `pred` inputs' setup at SS 6.4 ps (base)
and 5.3 ps (capture-leak revision) below the flat block, against the
check's 5 ps (run 41).

Both revisions carry the capture mend (specification, Capture). The
continuation that a capture writes into a skipped inner loop's end line
stays tentative until the capture holds its body, and a capture that ends
without holding it clears it, so no held body leads into lines that no held
body owns. A body segment that ends with another loop's taken backward
branch is written, and its target must start a complete held body, so an
outer loop whose inner loop starts inside one of its segments after the
first is now held. The bench's capture run has a directed case for each
fault, and all fail on the RTL before the mend (run 38). The base was laid
out again from synthesis, with each clock's root buffer beside its pin (run
40), and both ECO revisions were made again on it from netlist edits
carried to the new start and proved equal to their RTL. The capture-leak
revision keeps release 1.2's ECO revision (weak continuations, also at end
lines that the read stage finds going back, specification, ECO revision)
and frees the lines and call-tracker entries of a capture that ends in the
cycle that replaces its armed detector entry, which the base and release
1.2's revision leave allocated (specification, Capture-leak revision).
Earlier releases: 2.1 (runs 41 and 42, not signed off), 2.0 (runs 36 and
37), 1.3 (runs 31 and 32), 1.2 (runs 28 and 29), 1.1.1 (runs 24 and 25), 1.1
(runs 21 and 22) and 1.0 (runs 16 and 17), under Releases; releases 2.0 and
1.3 are still built from their commits. Each figure below names the run
(see `runs/`) and the commit that made it; run 43 rebuilt both revisions
byte for byte as run 41 and gave every sign-off figure of run 41 again
(`runs/signoff.csv` unchanged).

| target (specification) | base | run, commit |
|---|---|---|
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +45.7 ps (func, SS), +177.4 (TT), +230.2 (FF); shift +3.25 ns (SS); release 2.0: +73.3, +197.2, +249.1 | 41, b1347d9 |
| hold, 8 ps uncertainty | +8.5 ps (SS), +3.8 (TT), +0.5 (FF), equal in shift; release 2.0: +16.2, +8.1, +5.1 | 41, b1347d9 |
| flow's last report against sign-off | equal to 0.1 ps in every mode and corner (worst slacks) | 41, b1347d9 |
| 7.2 G micro-ops/s in replay | 7.201 micro-ops/ns on a loop of full lines | 41, b1347d9 |
| at most 4 cycles from a hit to rename | 4 cycles | 41, b1347d9 |
| about 50,000 cells | 48,209 synthesized (sign-off's count), 53,472 placed, 54,542 after the tree, 54,876 routed (release 2.0: 47,996, 54,121 routed); cell area 9,303.8 um2 (9,228) | 40, b1347d9; 41, b1347d9 |
| hold cells (`make hold-classes`) | 788 routed: 23 on inputs, 427 scan, 326 register to register, 12 macro (release 2.0: 326, none register to register) | 40, b1347d9 |
| cells that serve input hold, at most 1,088 (half of release 1.3's) | 845: 23 hold cells and 822 port buffers made HB4xp67 | 40, b1347d9 |
| SLVT at most 35% | 1.6% of the routed cells (own check); no RVT | 41, b1347d9 |
| outline: die at most 23,902 um2, 1.6:1, 48% start | die 194.13 x 123.12 um (23,901 um2), core 1.598:1, 47.9% at floorplan | 41, b1347d9 |
| signals on M1 to M7, a third of M7 kept | M2 to M7 used, 33.6% of M7 blocked (own check) | 41, b1347d9 |
| static IR drop 3% per rail | VSS 2.63%, VDD 2.46% (1.2 mW per macro, estimate); 0.01 point over release 1.3's 2.62% | 41, b1347d9 |
| DRC, no class beyond a stock block's | 0 markers | 41, b1347d9 |
| LVS | pass | 41, b1347d9 |
| port registers near the mean clock arrival | port skew 16.6 ps at SS, 13.8 at TT, 12.9 at FF (limit 55.6) | 41, b1347d9 |
| mutants: 85% of 30, 70% of 20 in control | 96.7% and 95% (survivor 109, see Open items) | 41, b1347d9 |
| coverage: 90% of lines and branches | 96.3% and 96.1% | 41, b1347d9 |
| equivalence, RTL match, gate simulation | pass | 41, b1347d9 |
| replay traces equal to the first release | 12 of 12 runs on RTL, synthesized and routed netlists | 12, fd04c64; 41, b1347d9 |
| the capture rules (specification, Capture) | capture run: abort, replacement and inner-loop-inside cases pass; all three fail before the mend | 38, ba41615; 41, b1347d9 |
| scan shift through every chain | 16 chains (917 or 918 flops, and 82 on cfg_clk): pass | 41, b1347d9 |
| hand-off views timed against the flat block, within 5 ps | every port group within 2.7 ps (SS), 2.7 (TT), 2.5 (FF); release 2.1's models: the `pred` inputs' setup at SS 6.4 ps under the flat block (missed) | 43, 396d24d; 41, b1347d9 |
| power on the workload | 76.90 mW at TT (release 2.0: 76.96); by group: clock network 3.93, registers 7.74, macros 49.82, hold cells 0.05, combinational 3.06 mW (estimate: typical-only macros) | 41, b1347d9 |

The capture-leak revision of release 2.1.1, on release 1.2's ECO revision
routed on the base:

| target | capture-leak revision | run, commit |
|---|---|---|
| at most 150 cells added or resized, 300 moved, against its start | 12 changed (the sign-off's count): 5 added with 2 hold cells, 7 resized, 7 moved; no flop added | 41, b1347d9 |
| whole change against the base (`make eco-base-changes`) | 87 added, 67 resized, 9 removed, 19 moved: release 1.2's revision (42 added, 60 resized, 9 removed, 12 moved, and 40 hold cells) and this revision's | 41, b1347d9 |
| start: release 1.2's ECO revision routed on the base | start DEF sha1 c4addb59, equal to the hash in `eco/capture_leak/start.sha1` (`make eco-start-check`); release 2.0's start was 02fd249b | 41, b1347d9 |
| netlist edits | carried to the new start (`scripts/eco_remap.py`, `make eco-query`); the patched start equals the revision's RTL (`make eco-patch`) | 40, b1347d9; 41, b1347d9 |
| frozen: clock tree, ports, pins, pin order, outline | kept | 41, b1347d9 |
| setup | +37.5 ps (func, SS), +175.1 (TT), +231.8 (FF); shift +3.25 ns (SS) | 41, b1347d9 |
| hold, 8 ps uncertainty | +6.5 ps (SS), +2.2 (TT), +2.3 (FF) | 41, b1347d9 |
| issue check into the nest stack's level registers, before routing | +26.4 ps before and after the edit, no repair needed (SS, estimated wires) | 40, b1347d9 |
| replay pointer loop before routing | 322.9 ps of slack before and after (SS, estimated wires) | 40, b1347d9 |
| no line lost at a capture that meets the replacement of its armed entry | `make probe-capture-leak REVISION=eco2` passes in CI (the base and release 1.2's revision lose 2, 3, 3, 64 and 2 lines, a listed miss) | 30, f79bd2f; CI |
| the revision's bench (release 1.2's ECO bench with the five leak cases in the weak run) | 16 of 16; coverage 97.2% and 96.4%; mutants 29 of 30 and 19 of 20; random seeds 12 and 9, backpressure seed 4, the line-view run and the capture run pass (`make eco-bench-runs`) | 41, b1347d9 |
| replay rate, one weak disagreement at the end line every iteration | 1.600 micro-ops per cycle (one-line loop), 4.000 (four lines), as release 1.2's revision | 41, b1347d9 |
| replay traces against the first release | 9 runs equal, 3 differ from the first weak continuation on, model agrees (RTL and routed netlist); trace record 60 rows, 54 equal, 6 explained | 12, fd04c64; 41, b1347d9 |
| hand-off views timed against the flat block, within 5 ps | every port group within 2.7 ps (SS), 2.8 (TT), 2.5 (FF); release 2.1's models: the `pred` inputs' setup at SS 5.3 ps under the flat block (missed) | 43, 396d24d; 41, b1347d9 |
| port skew, IR drop | 16.6 ps at SS; 2.63% (estimate) | 41, b1347d9 |
| scan shift, four-state check, floorplan and scan rules | pass | 41, b1347d9 |
| cells, cell area, power | 54,954 routed, 9,310.7 um2, 76.93 mW at TT (estimate) | 41, b1347d9 |

Release 1.2's ECO revision (replay goes on past a disagreement whose
counter is weak, at end lines too where the read stage finds the loop going
back) is rebuilt on the base as the capture-leak revision's start and is
not signed off again. On release 2.1.1's base its stage adds 42 cells, removes
9 and resizes 60, and its hold stage adds 40 hold cells (142 added or
resized, against 150; 12 moved). Before routing, the issue check into the
nest stack reads +50.4 ps before the edit, -23.4 after it and +26.4 after
the stage's repair, and the replay pointer loop 323.8 ps before and 322.9
after (SS, estimated wires; run 40). Its figures of release 1.2 (run 28)
are in that release's README.

## Open items

- Both ECO revisions still end replay on a weak disagreement at a call line,
  a return line, and at an end line whose level is not confident, whose
  last-iteration flag is set (the exit iteration), whose capture followed
  the loop branch not taken, or whose entry has a backward branch. These
  deviate from the requirement that replay ends only on a strong counter;
  the specification (ECO revision, Ends that stay) gives the reason for
  each. Each continuation costs three idle cycles (review E4).
- In both ECO revisions the detector's count of a loop falls behind by one
  for each continued iteration at its end line, so a later hit in the same
  run sets the last-iteration flag late and replay mispredicts the exit
  (review F1, not fixed: the loop branch's PC that a lookup needs comes
  only with the entry's backward branch).
- The ECO benches do not reach the exit iteration of a one-line inner loop,
  a capture that left an inner loop of several lines, or a weak end line at
  a full nest stack or a waiting `INVAL` write, where their model would also
  count `EXITS` unlike the RTL; and their model would let an end line go on
  whose entry has a backward branch, which the stream rules exclude and the
  RTL stops (review F11, F12).
- The model ends a capture with G in the cycle of a replacement of its
  armed entry that does not end it, where the RTL writes that segment and
  aborts a cycle later; it would then allow a hit one cycle early. No bench
  run is known to reach it (review L7). F ends in the leaf and skipped-leaf
  phases and at an inner loop that cannot be linked were not driven into a
  replacement (review L8); they end through the same term that the
  capture-leak revision's rule reads.
- The line view that checks a capture step's writes at a flush edge
  (`+line_view`) reads inside the RTL, so it runs only in the extra bench
  runs (`make bench-runs`, `make eco-bench-runs`), not in the sign-off's
  twelve or on netlists. The simulator exits with 0 on `BENCH FAIL`, so
  those targets also need the `BENCH PASS` line.
- The netlist edits of each ECO name start nets of one routed database:
  release 1.2's those of the base (`eco/netlist_edits.txt`), the
  capture-leak revision's those of release 1.2's routed ECO revision
  (`eco/capture_leak/netlist_edits.txt`), each with its driver's master.
  Any change of a start, even one that keeps its function, needs the
  points found again: `scripts/eco_remap.py` carries the names that keep
  one match, `make eco-query` finds the rest, and where the new start
  computes a term in another form the edits are written anew (runs 38 and
  40). The stage stops at the first net whose driver differs. Release 2.0's
  edits are kept in `eco/release_2_0/` for its own commit.
- Release 1.2's ECO revision adds or resizes 142 cells against its start,
  of 150 (run 41), so a further change on that start has little room.
- The base's hold at FF is +0.5 ps (run 41, `fill_kind[23]`). The routed
  stage repairs hold to 5 ps on its old wires, and the nets it routes again
  read lower after extraction; the ECO stages aim a picosecond higher for
  this reason, the base's routed stage does not.
- Routed hold cells rose from 326 (release 2.0) to 788 (run 40), 326 of
  them between registers, which the tree now clocks up to about 50 ps
  apart between gated and plain leaves (for instance the detector's
  `fall` registers into `u_capture.inner_fall`). 23 hold cells serve inputs
  beside the 822 HB4xp67 port buffers, and 427 serve scan shift.
- The power table's split by group reads the sign-off's own instance table
  and activity (gate-level, without cell delays, so glitch power is left
  out). The RVT swap and a lighter clock tree were weighed, not tried
  (specification, Power).
- IR drop is 2.63% of 3% (estimate), 0.01 point over release 1.3's 2.62%,
  which release 2.0 had met.
- Mutant 5 of the default draw is proved equal to the design by `make
  mutant-proofs` (run again on the mended RTL), though the sign-off's own
  proof lists it as a survivor. The draw follows the RTL, so the capture
  mend changed it (run 38). Its control survivor, 109 (110 in the
  capture-leak revision), inverts the drop of tentative continuations in
  line control. None of the sign-off's twelve runs reaches that drop, and
  its coverage lists the line; the capture run catches the mutant, but the
  sign-off takes at most twelve runs, so the capture run stands beside them
  (`make bench-runs`, `eco-bench-runs`) and has no reference trace. The
  bench checks the lanes outside `replay_mask` against its model of the
  array's banks (commit 26212fb). Those lanes are undefined at the
  interface, so an RTL change to what they carry would fail the bench while
  breaking no rule of the interface.
- `make traces` can no longer rewrite the reference traces: the first
  release fails the `WEAK_EXITS` reads that later runs end with. The nest
  trace was written again with its recipe limited to that run (run 13).
- The hand-off SDC names one reference register for all three corners,
  where the sign-off picks one per corner; port slacks through it can differ
  from sign-off's by about a picosecond. The timing models carry no derate on
  their clock-to-output arcs (see `doc/integration.rst`).
- Known performance weaknesses of the design: an outer loop whose inner
  loop starts inside its first segment is never held, since that segment
  ends with the inner loop's backward branch and disarms capture. One
  whose inner loop starts inside a later segment is held, but once the
  inner loop's trip copy is confident replay runs the inner loop once more
  than the program does, since the outer line already holds its first
  iteration. The path difference at the inner end line redirects the front end and
  execute's misprediction ends replay, once each outer iteration (capture
  run, case `inner_inside`: 35 of 37 replayed outer iterations). An outer
  loop is never held if the front end mispredicts its inner loop's exit
  during the capture, and the trip predictor's 12-bit tags alias.
- A capture that ends without holding clears the continuation that it
  wrote into a held inner loop's end line, and that row keeps no earlier
  one. A body that had used it (loop A of the capture run's `abort` case)
  then hands back to the inner loop's fall-through PC at each exit, and its
  own lines after the inner loop stay allocated but unreachable until the
  next array clear, invalidate or reset.
- The capture leak stays in the base and in release 1.2's ECO revision: a
  capture that ends in the cycle that replaces its armed detector entry
  holds nothing and leaves its lines allocated until the next array clear,
  invalidate or reset. `make probe-capture-leak` (`REVISION=base` or `eco`)
  shows it on all five ends that can meet the replacement (2, 3, 3, 64 and
  2 lines lost) and fails, as a listed miss. The base keeps it, and
  the capture-leak revision is the mend (`REVISION=eco2` passes). It frees
  the lines but keeps no loop: the loop's detector entry is gone, so the
  loop is captured again only after it is detected and armed again
  (specification, Capture-leak revision, for the rules weighed). In both
  revisions such a capture clears its tentative continuations.
- No mutant of the sign-off's default draw (run 41) falls on the
  capture-leak revision's new term. The probe's self-test on a copy without it and the
  weak run on release 1.2's RTL, which fails its leak cases, stand for it.
- In both ECO revisions a continued line's entry with a taken backward branch
  still raises the detector's replaced-entry flag while it trains nothing.
  `make probe-weak-disarm` shows that this can't disarm a capture, since
  the hit has already disarmed it (the probe's self-test shows the disarm on
  a copy in which a hit leaves capture armed).
- The random run gives other programs in the sign-off's simulator than in the
  project's, so its reference trace is the project simulator's.
- The sign-off's DRC reads 52 of the die's 260 windows in each run. Seven
  more draws of the base and three of the ECO revision (run 18) were clean,
  and together cover about 155 and 125 of the windows.
- The sign-off's default draw of mutants is one of many. Another draw
  (`--seed 1`, run 18) caught 26 of 30 and only 13 of 20 in control logic
  with the bench of release 1.0, under the bar of 70%. With the review part
  (commit b214561) and the stale-bank part (commit 26212fb) of the inval
  run, that draw gives 29 of 30 and 18 of 20 on both revisions, and the
  default draw 29 of 30 and 20 of 20 (runs 20 and 21). Of that draw's
  survivors, 24 is proved equal to the design by `make mutant-proofs`
  (run 20). 92 (arming in the cycle of an `INVAL` register write) and 109
  (the register port's settle wait after a core reset) are caught since
  commit 733a9da, which specifies a register access at the end of a core
  reset to the cycle (interface, Resets) and tests it, with an `INVAL`
  write at an arming. With that bench the draw's survivors were 24 and 5
  in a working run whose log is not kept; the draw was not run again for
  this record.
- The RTL's own assertions fire at the first edge when Verilator starts it
  from random or all-ones states, before reset acts.

## Documents

- `doc/spec.rst`: the specification, with its pipeline, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, registers, resets and collisions.
- `doc/integration.rst`: notes for the core that places the block.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/eco_second_attempt.rst`: the second attempt at weak end lines (runs 23 and 26), whose read-stage form release 1.2 delivers (run 27), with the review rows F1 to F10.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

Tools needed: the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions, OpenROAD, KLayout, Verilator,
Python 3, and the `signoff` command, which is the project's sign-off. Only
its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs, is:

    bash .ci/run

It runs `make ci`: the function checks of the sign-off (lock, design, bench,
mutants), the flow through placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), equivalence of the placed netlist with the RTL, the early
sign-off on the placed layout, the floorplan and scan rules with their
self-test, the four-state check that no control output is unknown after
reset, the comparison of the replay traces with those of the first RTL
release, the self-tests of those checks and of the trace record, the
ECO revision's probe with the self-tests of both probes, the capture-leak
probe on the capture-leak revision with its self-test, and the bench runs
beyond the sign-off's twelve on every revision (`make bench-runs`, `make
eco-bench-runs`, `make eco2-bench-runs`: random seeds 12 and 9,
backpressure seed 4, the line-view run and the capture run with the
directed cases of the capture rules). The capture-leak probe on the
base and release 1.2's revision is left out of CI, since it fails there as
a listed miss. The last line counts the steps that passed and failed.

`make signoff` is the run of record, outside CI: the base from synthesis to
GDS, then its views, whole sign-off and own checks (`base-signoff`) beside
the capture-leak revision (`ECO_REVISION=eco2`), which rebuilds release
1.2's ECO revision to its routed database, checks its hash
(`eco-start-check`) and goes on to its own layout, views, sign-off and own
checks (`eco-signoff`), then the record of the replay traces of both
(`trace-record`). `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. It took 64 minutes on this machine (run 43). The
views' timing check runs as one of each revision's own checks, after its
sign-off. Release 1.2's ECO revision is signed off by `make eco-signoff` on
its own.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `final` (with the flow's timing in every mode and corner), `gds`,
`views`, `make scan-check` (shift through all 16 chains of the routed
netlist), `make trace-check-synth` and `trace-check-final` (replay traces of
the netlists), `make hold-classes` (hold buffers by the class of endpoint
they serve), `make mutant-proofs` (the equivalence proofs of mutant 5 of the default
draw and mutant 24 of the draw `--seed 1`),
`make probes` (the directed probes of `tests/probes/`), `make input-hold`
(the hold need of each input port group at FF and SS), `make power-groups`
(the sign-off's power table split by cell group), and
the ECO's stages `eco-sources`, `eco-synth`, `eco-query` (the start nets
that carry the signals of the revision's `query_signals.txt`), `eco-patch`
(the revision's netlist edits, proved by the equivalence check),
`eco-judge` (the patch timed at the slow corner before routing, with the
slack through each point and the watched paths), `functional-eco`,
`eco-hold`, `eco-final`, `eco-views`, `eco-timing` and `eco-base-changes`,
for release 1.2's revision by default and for the capture-leak revision
with `ECO_REVISION=eco2`. The Makefile's head lists them all.

`build/` holds every result. Keep it outside the checkout if you like (a
link to a cache folder); `make` rebuilds everything from committed files, and
a stage reruns only when the content of one of its inputs changed.

## Releases

- First RTL release: commit 4519a00 (`TRIP_ENTRIES` = 32). Its replay
  traces, in `tests/cases/traces/`, are the reference for every later RTL and
  netlist.
- RTL freeze: commit d115d1d, the last RTL change, which added the
  `WEAK_EXITS` counter that the first whole sign-off called for. From here
  on an RTL change needs a reason from a report, a review or a failing test,
  and must keep every replay trace. The outline is frozen with it: die
  194.13 x 123.12 um, core 189.81 x 118.80 um.
- Release 1.0: commit 8bd24ca, both revisions. The sources are those of
  93d16f2, which one `make signoff` from a clean checkout signed off (run
  16), and the commit adds that run's figures to `runs/signoff.csv`.
  `signoff run --release` gave SIGNOFF PASS for the base (29 checks) and the
  ECO revision (30 checks) at that commit (run 17). The hand-off views of
  each revision are built by `make views` and `make eco-views` and are not
  committed.
- Release 1.1: commit 11b73c1, both revisions. The design sources, flow and
  settings are those of release 1.0; the bench checks the lanes outside
  `replay_mask` against its model of the array's banks (commit 26212fb,
  with the inval run's reference trace of 36c67ec). One `make signoff` from
  a clean checkout of 90c666b signed both revisions off (run 21), with
  layouts byte for byte those of release 1.0 and `runs/signoff.csv`
  unchanged; the commits up to 11b73c1 add a mutant proof and run records.
  `signoff run --release` gave SIGNOFF PASS for the base (29 checks) and the
  ECO revision (30 checks) at that commit (run 22).
- Release 1.1.1: commit de179ea, both revisions, with the records of runs
  24 and 25 committed after it. Design sources, constraints, flow, settings
  and the ECO revision's patches are release 1.1's. The bench specifies and
  tests a register access at the end of a core reset and an `INVAL` write
  at an arming (commit 733a9da; the reset_core reference trace of
  371f9a1), the tools' versions table reads again (13bd093), and the
  second attempt at weak end lines is recorded, not delivered (run 23).
  One `make signoff` from a clean checkout of 9c1ea88 signed both
  revisions off (run 24; figures in `runs/signoff.csv` unchanged), and
  `signoff run --release` gave SIGNOFF PASS for the base (29 checks) and the
  ECO revision (30 checks) on that build at de179ea (run 25).
- Release 1.2: commit 50087b8, both revisions, with the records of run 29
  committed after it. The base is release 1.1.1's. The ECO revision is new:
  the read-stage form of weak end lines (specification, ECO revision), its
  netlist change made by the directed edits of `eco/netlist_edits.txt`
  (run 27), and the ECO bench with the directed end-line cases, the model's
  bank writes at a flush edge and the backpressure top-up, whose seeds 9
  and 4 run through `make eco-bench-runs`. One `make signoff` from a clean
  checkout of c3abe49 signed both revisions off (run 28), and `signoff run
  --release` gave SIGNOFF PASS for the base (29 checks) and the ECO
  revision (30 checks) on that build at 50087b8 (run 29).
- Release 1.3: commit b859c14, two revisions: the base, release 1.2's, and
  the capture-leak revision `vettore_lb_eco2` (specification, Capture-leak
  revision) on release 1.2's routed ECO revision, with the netlist edits of
  `eco/capture_leak/netlist_edits.txt` (run 30) and its bench (the five leak
  cases in the weak run). The base's bench writes every line of a capture
  step at a flush edge in its model and tops up the backpressure run, and
  the extra seeds run as own checks on every revision. One `make signoff`
  from a clean checkout of f79bd2f signed both revisions off and rebuilt
  release 1.2's ECO revision byte for byte (run 31), and `signoff run
  --release` gave SIGNOFF PASS for the base (29 checks) and the capture-leak
  revision (30 checks) on that build at b859c14 (run 32). Release 1.2's ECO
  revision stays as release 1.2 delivered it.
- Release 2.0: commit 45c2e0b, two revisions: the base with a new layout
  (delay buffers at the input ports and in the hold repair, run 34;
  specification, Input hold and Power) and the capture-leak revision on
  release 1.2's ECO revision routed on that base. Release 1.2's netlist
  edits hold with eight drivers' masters renewed, the capture-leak
  revision's as they stand, its start hash is renewed in
  `eco/capture_leak/start.sha1`, and the ECO hold stages aim at 6 ps (run
  35). RTL, bench, constraints, floorplan and clock tree are release 1.3's,
  and the testbench is locked. The sources are those of c6f4572, which one
  `make signoff` from a clean checkout signed off (run 36); the commit adds
  that run's records and `runs/signoff.csv`. `signoff run --release` gave
  SIGNOFF PASS for both revisions on that build (run 37). Release 1.3 is
  still built from its commit: `git checkout b859c14` and `make signoff`
  in a checkout with an empty `build/` rebuild its base and capture-leak
  revision, whose start check holds release 1.2's hash c164aa6d.
- Release 2.1: commit cecdfcb, two revisions, both with the capture mend
  (specification, Capture; commit 2342d7a), an RTL change for failing
  tests that keeps every replay trace: the base, laid out again with each
  root buffer beside its clock pin (runs 38 and 40), and the capture-leak
  revision on release 1.2's ECO revision routed on that base, with both
  revisions' netlist edits carried to their new starts and its start hash
  renewed. The bench has the capture run beside the sign-off's twelve, and
  the testbench is no longer locked. The sources are those of b1347d9.
  Release 2.1 is **not signed off**: one `make signoff` from a clean
  checkout gave SIGNOFF PASS for both revisions, but the views' timing
  check, one of the project's own, missed on both (the `pred` inputs'
  setup at SS, models 6.4 and 5.3 ps under the flat block; run 41).
  `signoff run --release` gave SIGNOFF PASS for both revisions on that
  build (run 42). Release 2.0 is still built from its commit: `git
  checkout a9baac6` and `make signoff` in a checkout with an empty
  `build/` rebuild it, with the edits and start hash that
  `eco/release_2_0/` keeps.
- Release 2.1.1: commit a7965b1, both revisions of release 2.1 with
  timing models that time the inputs of a gate that carry one signal one
  by one (commits d505cef and 396d24d). RTL, bench, constraints, flow
  stages, ECO edits and layouts are release 2.1's. The sources are those of
  396d24d, which one `make signoff` from a clean checkout signed off, every
  own check passing, with both layouts byte for byte those of run 41 and
  `runs/signoff.csv` unchanged (run 43); the later commits change documents
  only and add the run records. `signoff run --release` gave SIGNOFF PASS
  for the base (29 checks) and the capture-leak revision (30 checks) on
  that build (run 44).
