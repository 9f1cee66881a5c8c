# Vettore-LB

Vettore-LB is the loop replay buffer of a server core's front end. It sits
between decode and rename, captures loops (with nested loops and called leaf
functions) into ten 64x64 two-port macros, and replays them to rename at one
line of eight micro-ops per cycle while fetch and decode idle. It is one flat
block, `vettore_lb`, in ASAP7 at 900 MHz, with about 50,000 standard cells.

![Routed layout of vettore_lb, run 07](doc/layout.png)

The base revision is **signed off**: the whole sign-off of the frozen RTL
gave SIGNOFF PASS (run 07). The ECO revision is not built yet, so the
hand-off is not complete. Each figure below names the run (see `runs/`) and
the commit that made it.

| target (specification) | measured | run, commit |
|---|---|---|
| core_clk 900 MHz at SS, 0.63 V, 100 C, 5% OCV | setup slack +48.8 ps (func, SS), +3.23 ns (shift) | 07, a72d8df |
| hold at FF, 8 ps uncertainty | +0.4 ps (FF) | 07, a72d8df |
| 7.2 G micro-ops/s in replay | 7.201 micro-ops/ns on a loop of full lines | 07, a72d8df |
| at most 4 cycles from a hit to rename | 4 cycles | 07, a72d8df |
| about 50,000 cells | 47,996 synthesized, 53,266 placed, 60,622 routed (about 7,500 hold buffers) | 07, a72d8df |
| SLVT at most 35% | 1.5% of the routed cells (own check) | 07, a72d8df |
| rectangle 1.6:1, 48% starting utilization | core 189.81 x 118.80 um (1.598), 47.9% at floorplan (own check) | 07, a72d8df |
| signals on M1 to M7, a third of M7 kept | M2 to M7 used, 33.6% of M7 blocked (own check) | 07, a72d8df |
| static IR drop 3% per rail | 2.62% (1.2 mW per macro, estimate) | 07, a72d8df |
| DRC, no class beyond a stock block's | 0 markers (52 of 260 windows) | 07, a72d8df |
| LVS | pass | 07, a72d8df |
| clock skew, port registers near the mean | skew 43.9 ps, port skew 24.0 ps | 07, a72d8df |
| mutants: 85% of 30, 70% of 20 in control | 90% and 95% | 07, a72d8df |
| coverage: 90% of lines and branches | 96.5% and 96.3% | 07, a72d8df |
| equivalence, RTL match, gate simulation | pass | 07, a72d8df |
| replay traces equal to the first release | 12 of 12 runs on RTL, synthesized and routed netlists | a72d8df |
| scan shift through every chain | 16 chains (913 or 914 flops, and 82 on cfg_clk): pass | a72d8df |
| power on the workload | 77.9 mW at TT, 61.8 mW of it in the macros (estimate) | 07, a72d8df |

## Open items

- The functional ECO and its revision's sign-off are not done yet.
- The Liberty timing views count the block's clock tree twice when read
  (about 250 ps optimistic on hold); see `doc/integration.rst`.
- Margins are thin: hold at the fast corner is +0.4 ps, IR drop 2.62% against 3%.
- About 7,500 hold buffers (12% of the cells) come from input ports with a
  minimum delay of 0, scan paths and OCV on a 230 ps tree.
- Four mutants survive (a flush term that looks redundant, a register-port
  reset hold-off, two capture terms that act only while a capture aborts).
- Known performance weaknesses of the design: an inner loop whose start lies
  inside a segment of the outer body replays one iteration too many, which
  costs a misprediction per outer iteration; an outer loop is never held if
  the front end mispredicts its inner loop's exit during the capture; the
  trip predictor's 12-bit tags alias.
- The random run gives other programs in the sign-off's simulator than in the
  project's, so its reference trace is the project simulator's.
- The reference traces can be rewritten only by a bench that the first
  release's RTL passes, so the regs run checks `WEAK_EXITS` only at its end.
- The sign-off's DRC reads 52 of the die's 260 windows in each run.

## Documents

- `doc/spec.rst`: the specification, with its pipeline, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, handshakes, registers, resets and collisions.
- `doc/integration.rst`: notes for the core that places the block.
- `doc/design_review.rst`: the review findings and what covers each.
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
reset, and the comparison of the replay traces with those of the first RTL
release. The last line counts the steps that passed and failed.

Other targets: `make synth`, `floorplan`, `pdn`, `scan`, `place`, `cts`,
`route`, `final` (GDS), `make signoff` (every stage from the sources to GDS,
then the whole sign-off), `make scan-check` (shift through all 16 chains of
the routed netlist), `make trace-check-synth` and `trace-check-final`
(replay traces of the netlists), `make traces` (rewrites the reference
traces from the first release's RTL with the current bench).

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
