# Vettore-LB

Vettore-LB is the loop replay buffer of a server core's front end. It sits
between decode and rename, captures loops (with nested loops and called leaf
functions) into ten 64x64 two-port macros, and replays them to rename at one
line of eight micro-ops per cycle while fetch and decode idle. It is one flat
block, `vettore_lb`, in ASAP7 at 900 MHz, with about 50,000 standard cells.

![Routed layout of vettore_lb, run 16](doc/layout.png)

The ECO revision's layout (run 16) is in `doc/layout_eco.png`. Run 21 drew
both pictures again, equal to these.

Both revisions are **signed off** at the same targets: one `make signoff`
from a clean checkout gave SIGNOFF PASS for the base and for the ECO
revision, and the project's own checks passed on both (run 21, commit
90c666b). `signoff run --release` then gave SIGNOFF PASS for both on that
build (run 22), and **release 1.1** is commit 11b73c1. Its layouts are those
of release 1.0 (run 16, commit 93d16f2) byte for byte, and every recorded
figure is equal; release 1.1 adds a bench that checks the lanes outside
`replay_mask` and catches one more mutant. One more `make signoff` from a
clean checkout of 9c1ea88, with the bench that tests a register access at
the end of a core reset, gave SIGNOFF PASS for both with the same figures
(run 24), and the release runs passed on its build (run 25): **release
1.1.1** is that signed-off state, with release 1.1's design and ECO
revision. The second attempt at weak end lines did not close and is not
part of it (runs 23 and 26, Open items). Each figure below names the run (see
`runs/`) and the commit that made it.

| target (specification) | base | run, commit |
|---|---|---|
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +49.2 ps (func, SS), +177.5 (TT), +229.3 (FF); shift +3.23 ns (SS) | 16, 93d16f2; 21, 90c666b |
| hold, 8 ps uncertainty | +12.4 ps (SS), +9.3 (TT), +5.1 (FF), equal in shift | 16, 93d16f2; 21, 90c666b |
| flow's last report against sign-off | worst 20 endpoints equal to 0.1 ps in each mode and corner | 11, 88e99d9 |
| 7.2 G micro-ops/s in replay | 7.201 micro-ops/ns on a loop of full lines | 16, 93d16f2; 21, 90c666b |
| at most 4 cycles from a hit to rename | 4 cycles | 16, 93d16f2; 21, 90c666b |
| about 50,000 cells | 47,996 synthesized, 56,192 placed after the tree, 56,333 routed (2,484 hold buffers, by `make hold-classes` on the same layout) | 16, 93d16f2; 21, 90c666b |
| SLVT at most 35% | 1.4% of the routed cells (own check) | 16, 93d16f2; 21, 90c666b |
| outline: die at most 23,902 um2, 1.6:1, 48% start | die 194.13 x 123.12 um (23,901 um2), core 1.598:1, 47.9% at floorplan | 16, 93d16f2; 21, 90c666b |
| signals on M1 to M7, a third of M7 kept | M2 to M7 used, 33.6% of M7 blocked (own check) | 16, 93d16f2; 21, 90c666b |
| static IR drop 3% per rail | VSS 2.62%, VDD 2.47% (1.2 mW per macro, estimate) | 16, 93d16f2; 21, 90c666b |
| DRC, no class beyond a stock block's | 0 markers (52 of 260 windows) | 16, 93d16f2; 21, 90c666b |
| LVS | pass | 16, 93d16f2; 21, 90c666b |
| port registers near the mean clock arrival | port skew 25.4 ps at SS (limit 55.6) | 16, 93d16f2; 21, 90c666b |
| mutants: 85% of 30, 70% of 20 in control | 96.7% and 100% | 21, 90c666b |
| coverage: 90% of lines and branches | 96.5% and 96.3% | 16, 93d16f2; 21, 90c666b |
| equivalence, RTL match, gate simulation | pass | 16, 93d16f2; 21, 90c666b |
| replay traces equal to the first release | 12 of 12 runs on RTL, synthesized and routed netlists | 12, fd04c64; 16, 93d16f2; 21, 90c666b |
| scan shift through every chain | 16 chains (913 or 914 flops, and 82 on cfg_clk): pass | 16, 93d16f2; 21, 90c666b |
| hand-off views timed against the flat block | every port group within 4.0 ps (SS), 2.7 (TT), 1.4 (FF) | 16, 93d16f2; 21, 90c666b |
| power on the workload | 77.8 mW at TT (estimate: typical-only macros) | 16, 93d16f2; 21, 90c666b |

The ECO revision (replay goes on past a disagreement whose counter is weak),
on the routed base of run 16:

| target | ECO revision | run, commit |
|---|---|---|
| at most 150 cells added or resized, 300 moved | 26 added, 58 resized (84), 7 removed, 15 moved (the sign-off's counts); no flop added | 16, 93d16f2; 21, 90c666b |
| frozen: clock tree, ports, pins, pin order, outline | kept | 16, 93d16f2; 21, 90c666b |
| setup | +30.2 ps (func, SS), +177.8 (TT), +229.9 (FF); shift +3.23 ns (SS) | 16, 93d16f2; 21, 90c666b |
| hold, 8 ps uncertainty | +12.2 ps (SS), +9.6 (TT), +5.1 (FF), equal in shift | 16, 93d16f2; 21, 90c666b |
| replay pointer loop before routing | 299.3 ps of slack before, 293.4 ps after (SS, estimated wires) | 16, 93d16f2; 21, 90c666b |
| the ECO bench (base runs plus the weak-counter cases) | 16 of 16; sign-off SIGNOFF PASS (29 checks) | 16, 93d16f2; 21, 90c666b |
| replay traces against the first release | 9 runs equal, 3 differ from the first weak continuation on, model agrees (RTL and routed netlist) | 12, fd04c64; 16, 93d16f2; 21, 90c666b |
| hand-off views timed against the flat block | every port group within 4.0 ps (SS), 2.7 (TT), 1.4 (FF) | 16, 93d16f2; 21, 90c666b |
| scan shift, four-state check, floorplan and scan rules | pass | 16, 93d16f2; 21, 90c666b |
| cells, cell area, power | 56,352 routed, 9,376 um2, 77.8 mW at TT (estimate) | 16, 93d16f2; 21, 90c666b |

## Open items

- The ECO's logic patch rests on heuristics tuned on this one change
  (signature matching, proved matches, rectification points); the
  equivalence check holds each result, and a change that the analysis can't
  reach within its eight rounds fails the stage.
- The ECO revision keeps the base's end of replay at an end line, a call line
  and a return line whose disagreement is weak (design review E1, E2, E13),
  where the requirement says replay should go on; each continuation costs
  three idle cycles (E4).
- Second attempt at the end lines (run 23, `eco/second_attempt`, specified
  in `doc/eco_second_attempt.rst` and reviewed in the design review's F
  rows): an end line with weak disagreements only goes on where its level
  is confident, its last-iteration flag is clear and the capture followed
  the loop branch taken; at a level that is not confident, at the exit
  iteration, after a capture that left the loop there, and at call and
  return lines replay still ends. It does **not close**: its patch adds 139
  cells (none resized, none moved; budget 150) and the replay pointer loop
  keeps 287.4 ps at the slow corner (299.3 ps before), but setup at the slow
  corner, before routing, is -197.8 ps on the path from the detector's hit
  through the new check into the nest stack's level registers, and the
  stage's repair mends none of it. Release 1.1's revision stays the
  delivered one. Replay rate with one weak disagreement at the end line in
  every iteration, from the attempt's bench (`+test=weak`, the project's
  simulator, on the sources of commit 9c1ea88): release 1.1's revision
  0.399 micro-ops per cycle for a one-line loop and 0.992 for a loop of four
  lines (`+weak_ends_stay`); the attempt's RTL 1.600 and 4.000. In the
  attempt, the detector's count of a loop falls behind by each continued
  iteration, so a later hit in the same run exits late (review F1).
  Run 26 tried six more RTL forms of the rule on the same base (record
  `runs/r26_eco_read_stage.rst`). The forms that decide at issue land their
  copied logic behind the base's issue check and miss setup before routing
  by 121.6 ps at best (102 cells); the form that decides in the read stage
  through the PC check (`eco/second_attempt/rtl_read_stage.patch`) passes
  the bench, coverage and mutants, but its logic patch did not converge
  (19 cells in its first round, not equal; 244 in its second). The run was
  stopped there, since a clean sign-off of a new revision did not fit the
  time left; that form is the next step for this requirement.
- 2,176 hold buffers serve inputs, from the specification's minimum input
  delay of 0 at the mean clock arrival.
- IR drop is 2.62% of 3% (estimate).
- Mutant 5 of the default draw is proved equal to the design by `make
  mutant-proofs`, though the sign-off's own proof lists it as a survivor.
  Mutant 24 of that draw (a write to the array in a cycle that ends
  capture) is caught since commit 26212fb: the bench now checks the lanes
  outside `replay_mask` against its model of the array's banks, and the
  inval run holds a directed part for it (run 20). Those lanes are
  undefined at the interface, so an RTL change to what they carry would
  fail the bench while breaking no rule of the interface.
- `make traces` can no longer rewrite the reference traces: the first
  release fails the `WEAK_EXITS` reads that later runs end with. The nest
  trace was written again with its recipe limited to that run (run 13).
- The hand-off SDC names one reference register for all three corners,
  where the sign-off picks one per corner; port slacks through it can differ
  from sign-off's by about a picosecond. The timing models carry no derate on
  their clock-to-output arcs (see `doc/integration.rst`).
- Known performance weaknesses of the design: an inner loop whose start lies
  inside a segment of the outer body replays one iteration too many; an
  outer loop is never held if the front end mispredicts its inner loop's exit
  during the capture; the trip predictor's 12-bit tags alias.
- A capture whose last segment replaces its own armed detector entry (a
  call to a function that is not a leaf, whose loop branch misses a full
  detector) holds nothing and leaves the lines it wrote unfreed, in both
  revisions. `make probe-capture-leak` shows it (free lines 64 before and 62
  after, no capture counted) and fails, as a listed miss. The lines come
  back only at the next array clear, invalidate or reset, so such clears come
  sooner. The probe's self-test gives no loss on a copy in which the replaced
  entry also aborts the capture. The RTL is frozen for releases 1.0 and
  1.1, so the design keeps the weakness. The same path is suspected, not run, where
  capture ends with F after a return or an indirect jump, with no free line,
  and with the loop branch not taken.
- In the ECO revision a continued line's entry with a taken backward branch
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
- Found while writing the attempt's bench, and run again for run 23 in
  the project's simulator: `+test=random +seed=9` fails on release 1.1's
  ECO revision with its bench ("lane 5 outside the mask is
  00018e750000109c, expected 80018cd50000109c from the line's banks (line
  11)", cycle 20009) and passes on the base; and `+test=backpressure
  +seed=4` fails its own coverage check on the base ("replay ended on 1
  weak and 0 strong disagreements, needs both"), where the sign-off's draw
  runs seed 3. Both are listed misses; neither was traced to its root.
- The RTL's own assertions fire at the first edge when Verilator starts it
  from random or all-ones states, before reset acts.

## Documents

- `doc/spec.rst`: the specification, with its pipeline, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, registers, resets and collisions.
- `doc/integration.rst`: notes for the core that places the block.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/eco_second_attempt.rst`: the second attempt at weak end lines in the ECO revision, which did not close (runs 23 and 26); not delivered.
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
release, the self-tests of those checks and of the trace record, and the
ECO revision's probe with the self-tests of both probes. The probe that
shows the capture leak is left out of CI, since it fails as a listed miss.
The last line counts the steps that passed and failed.

`make signoff` is the run of record, outside CI: the base from synthesis to
GDS with its views, its whole sign-off and the project's own checks
(`base-signoff`), then the ECO revision on the base's routed database with
its views, its sign-off and own checks (`eco-signoff`), then the record of
the replay traces of both revisions (`trace-record`).
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. The
base part takes about an hour on this machine and the ECO part about as
long.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `final` (with the flow's timing in every mode and corner), `gds`,
`views`, `make scan-check` (shift through all 16 chains of the routed
netlist), `make trace-check-synth` and `trace-check-final` (replay traces of
the netlists), `make hold-classes` (hold buffers by the class of endpoint
they serve), `make mutant-proofs` (the equivalence proofs of mutant 5 of the default
draw and mutant 24 of the draw `--seed 1`),
`make probes` (the directed probes of `tests/probes/`), and
the ECO's stages `eco-sources`, `eco-synth`, `eco-patch`, `functional-eco`,
`eco-hold`, `eco-final` and `eco-views`. The Makefile's head lists them all.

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
