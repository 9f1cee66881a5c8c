# Vettore-LB

Vettore-LB is the loop replay buffer of a server core's front end. It sits
between decode and rename, captures loops (with nested loops and called leaf
functions) into ten 64x64 two-port macros, and replays them to rename at one
line of eight micro-ops per cycle while fetch and decode idle. It is one flat
block, `vettore_lb`, in ASAP7 at 900 MHz, with about 50,000 standard cells.

![Routed layout of vettore_lb, runs 35 and 36](doc/layout.png)

The capture-leak revision's layout of release 2.0 (run 36) is in
`doc/layout_eco2.png`, and that of release 1.2's ECO revision on release
1.3's base (run 28) in `doc/layout_eco.png`.

Release 2.0 delivers two revisions, both **signed off** at the same
targets: the base and the capture-leak revision `vettore_lb_eco2`. The
base's RTL, synthesized netlist, constraints, floorplan and clock tree are
release 1.3's, and its layout is new: every input port that misses hold
after the setup repair gets the kit's delay buffer HB4xp67 as its port
buffer, and the hold repair may use the kit's delay buffers HB1xp67 to
HB4xp67, while every port buffer keeps its size through it (specification,
Input hold). That took the routed hold buffers from 2,484 to 326, the
routed cells from 56,333 to 54,121 and the power at TT on the workload down
by 0.82 mW (specification, Power; runs 33 and 34), with more setup slack
than before. Both ECO revisions were made again on the new base: release
1.2's netlist edits with eight expected drivers' masters renewed (the same
cells, sized otherwise), the capture-leak revision's edits as they stand on
a start with a new hash, each proved equal to its RTL by the equivalence
check (run 34). The ECO hold stages aim at 6 ps since run 35, whose
sign-off read the capture-leak revision's hold at FF as +4.7 ps. One `make
signoff` from a clean checkout of c6f4572 gave SIGNOFF PASS for both, with
the project's own checks passing (run 36), and `signoff run --release` gave
SIGNOFF PASS for both on that build (run 37). The capture-leak revision
keeps release 1.2's ECO revision (weak continuations, also at end lines
that the read stage finds going back, specification, ECO revision) and
frees the lines and call-tracker entries of a capture that ends in the
cycle that replaces its armed detector entry, which the base and release
1.2's revision leave allocated (specification, Capture-leak revision).
Earlier releases: 1.3 (runs 31 and 32), 1.2 (runs 28 and 29), 1.1.1 (runs
24 and 25), 1.1 (runs 21 and 22) and 1.0 (runs 16 and 17), under Releases;
release 1.3 is still built from its commit. Each figure below names the run
(see `runs/`) and the commit that made it.

| target (specification) | base | run, commit |
|---|---|---|
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +73.3 ps (func, SS), +197.2 (TT), +249.1 (FF); shift +3.22 ns (SS); release 1.3: +49.2, +177.5, +229.3 | 35, 1a2ab26; 36, c6f4572 |
| hold, 8 ps uncertainty | +16.2 ps (SS), +8.1 (TT), +5.1 (FF), equal in shift | 35, 1a2ab26; 36, c6f4572 |
| flow's last report against sign-off | equal to 0.1 ps in every mode and corner (worst slacks) | 35, 1a2ab26; 36, c6f4572 |
| 7.2 G micro-ops/s in replay | 7.201 micro-ops/ns on a loop of full lines | 35, 1a2ab26; 36, c6f4572 |
| at most 4 cycles from a hit to rename | 4 cycles | 35, 1a2ab26; 36, c6f4572 |
| about 50,000 cells | 47,996 synthesized, 53,266 placed, 54,036 after the tree, 54,121 routed (release 1.3: 56,192 after the tree, 56,333 routed); cell area 9,228 um2 (9,374) | 34, 1a2ab26; 35, 1a2ab26; 36, c6f4572 |
| hold cells (`make hold-classes`) | 326 routed: 46 on inputs, 263 scan, 17 macro, 21.0 um2 (release 1.3: 2,484: 2,176 on inputs, 298 scan, 9 macro, 1 register, 207.4 um2) | 34, 1a2ab26; 35, 1a2ab26; 36, c6f4572 |
| cells that serve input hold, at most 1,088 (half of release 1.3's) | 839: 46 hold cells (3.0 um2) and 793 port buffers made HB4xp67 (80.9 um2, 23.1 um2 more than the BUFx2 they replace); release 1.3: 2,176 hold buffers, 182.9 um2 | 34, 1a2ab26; 35, 1a2ab26; 36, c6f4572 |
| SLVT at most 35% | 1.5% of the routed cells (own check); no RVT | 35, 1a2ab26; 36, c6f4572 |
| outline: die at most 23,902 um2, 1.6:1, 48% start | die 194.13 x 123.12 um (23,901 um2), core 1.598:1, 47.9% at floorplan | 35, 1a2ab26; 36, c6f4572 |
| signals on M1 to M7, a third of M7 kept | M2 to M7 used, 33.6% of M7 blocked (own check) | 35, 1a2ab26; 36, c6f4572 |
| static IR drop 3% per rail, at most release 1.3's 2.62% | VSS 2.61%, VDD 2.47% (1.2 mW per macro, estimate) | 35, 1a2ab26; 36, c6f4572 |
| DRC, no class beyond a stock block's | 0 markers | 35, 1a2ab26; 36, c6f4572 |
| LVS | pass | 35, 1a2ab26; 36, c6f4572 |
| port registers near the mean clock arrival | port skew 23.6 ps at SS, 16.0 at TT, 10.8 at FF (limit 55.6); release 1.3: 25.4 at SS | 35, 1a2ab26; 36, c6f4572 |
| mutants: 85% of 30, 70% of 20 in control | 96.7% and 100% | 35, 1a2ab26; 36, c6f4572 |
| coverage: 90% of lines and branches | 96.5% and 96.3% | 35, 1a2ab26; 36, c6f4572 |
| equivalence, RTL match, gate simulation | pass | 35, 1a2ab26; 36, c6f4572 |
| replay traces equal to the first release | 12 of 12 runs on RTL, synthesized and routed netlists | 12, fd04c64; 35, 1a2ab26; 36, c6f4572 |
| scan shift through every chain | 16 chains (913 or 914 flops, and 82 on cfg_clk): pass | 35, 1a2ab26; 36, c6f4572 |
| hand-off views timed against the flat block | every port group within 3.3 ps (SS), 4.2 (TT), 2.8 (FF) | 35, 1a2ab26; 36, c6f4572 |
| power on the workload | 76.96 mW at TT, 0.82 mW under release 1.3's 77.78, of it 0.77 mW from the hold cells (estimate: typical-only macros; by group in the specification, Power) | 33, 40ea744; 34, 1a2ab26; 35, 1a2ab26; 36, c6f4572 |

The capture-leak revision of release 2.0, on release 1.2's ECO revision
routed on the base:

| target | capture-leak revision | run, commit |
|---|---|---|
| at most 150 cells added or resized, 300 moved, against its start | 2 added, 0 resized, 0 removed, 0 moved (the sign-off's counts); no flop added | 34, 1a2ab26; 36, c6f4572 |
| whole change against the base (`make eco-base-changes`) | 75 added, 12 resized, 3 removed, 2 moved: release 1.2's revision (29 added, 12 resized, 3 removed, and 44 hold cells with 2 moved) and this revision's 2 | 36, c6f4572 |
| start: release 1.2's ECO revision routed on the base | start DEF sha1 02fd249b, equal to the hash in `eco/capture_leak/start.sha1` (`make eco-start-check`); release 1.3's start was c164aa6d | 36, c6f4572 |
| netlist edits | the four expected drivers hold as they stand; the patched start equals the revision's RTL (`make eco-patch`) | 34, 1a2ab26; 36, c6f4572 |
| frozen: clock tree, ports, pins, pin order, outline | kept | 36, c6f4572 |
| setup | +47.8 ps (func, SS), +196.9 (TT), +247.8 (FF); shift +3.22 ns (SS); release 1.3: +35.3, +178.3, +229.3 | 36, c6f4572 |
| hold, 8 ps uncertainty | +13.7 ps (SS), +10.2 (TT), +5.5 (FF), equal in shift | 36, c6f4572 |
| issue check into the nest stack's level registers, before routing | +31.1 ps before and after the edit, no repair needed (SS, estimated wires) | 34, 1a2ab26; 36, c6f4572 |
| replay pointer loop before routing | 325.3 ps of slack before and after (SS, estimated wires) | 34, 1a2ab26; 36, c6f4572 |
| no line lost at a capture that meets the replacement of its armed entry | `make probe-capture-leak REVISION=eco2`: free lines 64 before and after on all five ends (the base and release 1.2's revision lose 2, 3, 3, 64 and 2, a listed miss) | 30, f79bd2f; CI of 8167803 |
| the revision's bench (release 1.2's ECO bench with the five leak cases in the weak run) | 16 of 16; coverage 97.3% and 96.5%; mutants 29 of 30 and 20 of 20; random seeds 12 and 9, backpressure seed 4 and the line-view run pass (`make eco-bench-runs`) | 36, c6f4572 |
| replay rate, one weak disagreement at the end line every iteration | 1.600 micro-ops per cycle (one-line loop), 4.000 (four lines), as release 1.2's revision | 36, c6f4572 |
| replay traces against the first release | 9 runs equal, 3 differ from the first weak continuation on, model agrees (RTL and routed netlist); trace record 60 rows, 54 equal, 6 explained | 12, fd04c64; 36, c6f4572 |
| hand-off views timed against the flat block | every port group within 3.5 ps (SS), 4.5 (TT), 2.8 (FF) | 36, c6f4572 |
| port skew, IR drop | 23.6 ps at SS; 2.61% (estimate) | 36, c6f4572 |
| scan shift, four-state check, floorplan and scan rules | pass | 36, c6f4572 |
| cells, cell area, power | 54,193 routed, 9,234 um2, 76.98 mW at TT (estimate) | 36, c6f4572 |

Release 1.2's ECO revision (replay goes on past a disagreement whose
counter is weak, at end lines too where the read stage finds the loop going
back) is rebuilt on the base as the capture-leak revision's start and is
not signed off again. On release 2.0's base its edits hold with eight
drivers' masters renewed (run 34), its stage adds 29 cells, removes 3 and
resizes 12, and its hold stage adds 44 hold cells and moves 2 (85 added or
resized, against 150). Before routing, the issue check into the nest stack
reads +78.5 ps before the edit, +1.1 after it and +31.1 after the stage's
repair, and the replay pointer loop 325.3 ps throughout (SS, estimated
wires; run 36). Its figures of release 1.2 (run 28) are in that release's
README.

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
  drivers checked again; on release 2.0's base eight of release 1.2's
  drivers came out sized otherwise and their masters were renewed (run 34).
  A driver that is gone needs its point found again (`make eco-query`); the
  stage stops at the first net whose driver differs.
- 46 hold cells still serve inputs, mostly on the fill ports whose port
  buffer stayed a BUFx2 (`fill_mask`, part of `fill_pc`, about 22 ps short
  at FF without them) and on six register-port inputs. The scan class
  (shift hops between leaf nets) keeps 263 hold cells. The 793 delay buffers at the ports raise the
  input pin load from 0.55 to 0.76 fF at TT.
- The power table's split by group reads the sign-off's own instance table
  and activity (gate-level, without cell delays, so glitch power is left
  out). The RVT swap and a lighter clock tree were weighed, not tried
  (specification, Power).
- IR drop is 2.61% of 3% (estimate).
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
- The capture leak stays in the base and in release 1.2's ECO revision: a
  capture that ends in the cycle that replaces its armed detector entry
  holds nothing and leaves its lines allocated until the next array clear,
  invalidate or reset. `make probe-capture-leak` (`REVISION=base` or `eco`)
  shows it on all five ends that can meet the replacement (2, 3, 3, 64 and
  2 lines lost) and fails, as a listed miss. The base RTL is frozen, and
  the capture-leak revision is the mend (`REVISION=eco2` passes). It frees
  the lines but keeps no loop: the loop's detector entry is gone, so the
  loop is captured again only after it is detected and armed again
  (specification, Capture-leak revision, for the rules weighed).
- No mutant of the sign-off's default draw falls on the capture-leak
  revision's new term. The probe's self-test on a copy without it and the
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
backpressure seed 4 and the line-view run). The capture-leak probe on the
base and release 1.2's revision is left out of CI, since it fails there as
a listed miss. The last line counts the steps that passed and failed.

`make signoff` is the run of record, outside CI: the base from synthesis to
GDS, then its views, whole sign-off and own checks (`base-signoff`) beside
the capture-leak revision (`ECO_REVISION=eco2`), which rebuilds release
1.2's ECO revision to its routed database, checks its hash
(`eco-start-check`) and goes on to its own layout, views, sign-off and own
checks (`eco-signoff`), then the record of the replay traces of both
(`trace-record`). `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`. It took 116 minutes on this machine (run 36). Release
1.2's ECO revision is signed off by `make eco-signoff` on its own.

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
