Run 18: other draws of the sign-off on the release build, and the bench's answer
================================================================================

The sign-off draws its mutants and its DRC windows from a seed. Release 1.0
was judged on the default draw. ``signoff run ... --seed N`` draws others,
so we ran more draws on the build of runs 16 and 17, each with ``--only``
and its own ``--out``, to see how much of the verdict rests on the draw.

DRC windows
-----------

``--only drc`` with seeds 1 to 7 on the base and 1 to 3 on the ECO
revision, 52 windows of 10 um each time. Every draw gave 0 markers beyond
the rules that stock blocks break, and the GDS held every wire, via, pin
and cell of the database. Counted by the centre of each window's metal
shapes, the eight draws of the base cover about 155 of the die's 260
windows, and the four of the ECO revision about 125.

Mutants
-------

``--only drc,mutants --seed 1`` caught 26 of 30 (86.7%, bar 85%) and 13 of
20 in control logic (65%, bar 70%) on both revisions, with the same
survivors:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 495 s
           note: survivor 91 (control): rtl/vlb_cfg_port.sv:72: u_cfg_port.start stuck at 1 as the condition of 'if (start) begin', in the logic of u_cfg_port.addr_held
           note: survivor 92 (control): rtl/vlb_capture.sv:491: '~invalidate' stuck at 1 in '(state == STATE_IDLE) & arm_valid & enable & ~invalidate', in the logic of u_capture.arm_load
           note: survivor 95 (control): rtl/vlb_capture.sv:520: u_capture.step stuck at 0 in 'step || capture_ends', in the logic of u_capture.skip_count
           note: survivor 97 (control): rtl/vlb_trip_predictor.sv:170: u_trip_predictor.resolve_select[14] stuck at 1 as the condition of 'if (resolve_taken) begin', in the logic of u_trip_predictor.g_entry[14].entry_confidence
           note: survivor 99 (control): rtl/vlb_capture.sv:280: u_capture.idle_step inverted in 'idle_step & ~held_match', in the logic of u_capture.disarm
           note: survivor 101 (control): rtl/vlb_trip_predictor.sv:171: resolve_taken inverted as the condition of 'entry_running <= ...', in the logic of u_trip_predictor.g_entry[21].entry_confidence
           note: survivor 109 (control): rtl/vlb_regs.sv:60: u_regs.settled inverted

and in the draw over all modules 6 (a line-control bit of row 23), 7 (the
call tracker's third entry), 22 (bit 7 of the nest count) and 24 (bit 1 of
the capture phase). The bench's directed checks had been written against
the survivors of the default draw (run 13), and the other draw found what
they left untested: trip-predictor entries above the fifteenth, the third
leaf function, loops of more than 127 trips, two skipped inner loops in one
capture, and arming with few predictor entries queued.

The bench's answer
------------------

Commits 5a63a07 and b214561 add a review part to the inval run (the bench
keeps the sign-off's limit of twelve runs, and every other run's stimulus
is unchanged). It checks, from the specification's behaviour and at the
ports and registers only, a third leaf called twice, an outer loop held
around two skipped 150-trip inner loops, loops at trip entries 4 to 29, a
hit in the last iteration of a confident 130-trip loop, six one-line loops
fed one predictor entry at a time, and a read of ``ID`` whose address
changes after ``cfg_ack`` across a core reset. The inval run's reference
trace was written again from the first release's RTL with that bench: 10,618
transfers, of which the first 721 equal the old reference, and the current
RTL gives the same trace (``make trace-check``, 12 of 12).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``--only ... mutants``
     - bench of release 1.0
     - bench of b214561
   * - base, default draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - base, seed 1
     - 26 of 30, 13 of 20 (fails)
     - 29 of 30, 18 of 20
   * - ECO revision, default draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ECO revision, seed 1
     - 26 of 30, 13 of 20 (fails)
     - 29 of 30, 18 of 20

Coverage stayed at 96.5% of lines and 96.3% of branches. Three survivors
of the seed 1 draw remain. Mutant 24 there changes bit 1 of the capture
phase in a compare with 4, and the phase only takes the values 0 to 5, so
it is very likely equivalent, but no proof was run. Mutant 92 arms a
capture in the cycle of an ``INVAL`` register write, which the bench's
model can't place in time, since the write's core cycle is not visible at
the ports. Mutant 109 only changes when the register port repeats an access
after a core reset, which the interface leaves open ("may be repeated"),
and the settle time it guards matters only where RTL simulation does not
model the sampling.

The trace record (``make trace-record``, 1 minute 14 seconds) gave 60 rows,
54 equal and 6 explained, as in run 12; the inval rows now count 10,618
transfers, equal on the base's RTL and netlists and on the ECO revision's
RTL and routed netlist.

``--only bench,gatesim`` with the new bench on the release build passed on
both revisions: every run, the inval run's review part included, on the
synthesized and the final netlist from three random starts and from all
ones (24 of 24 items each, 238 and 262 s).

Not covered by this run: a whole sign-off on the bench of b214561 (run 19
made one). Release 1.0 (8bd24ca) was signed off and released with the
earlier bench.

Trace record table
------------------

.. Written by 'make trace-record'; do not edit.

========  ===================  ===================  =============================  ========================  =======  =================  ====================  ======
revision  source               run                  trace (transfers)              first difference          kind     continuations      cause                 model
========  ===================  ===================  =============================  ========================  =======  =================  ====================  ======
base      RTL                  workload             equal (3670)                                                      n/a                                      agrees
base      RTL                  nest                 equal (7211)                                                      n/a                                      agrees
base      RTL                  lanes                equal (1250)                                                      n/a                                      agrees
base      RTL                  backpressure_seed_3  equal (802)                                                       n/a                                      agrees
base      RTL                  exits                equal (11861)                                                     n/a                                      agrees
base      RTL                  calls                equal (731)                                                       n/a                                      agrees
base      RTL                  reset_core_seed_5    equal (764)                                                       n/a                                      agrees
base      RTL                  reset_cfg_seed_6     equal (716)                                                       n/a                                      agrees
base      RTL                  regs                 equal (1003)                                                      n/a                                      agrees
base      RTL                  inval                equal (10618)                                                     n/a                                      agrees
base      RTL                  random_seed_11       equal (5589)                                                      n/a                                      agrees
base      RTL                  weak                 equal (150)                                                       n/a                                      agrees
base      synthesized netlist  workload             equal (3670)                                                      n/a                                      agrees
base      synthesized netlist  nest                 equal (7211)                                                      n/a                                      agrees
base      synthesized netlist  lanes                equal (1250)                                                      n/a                                      agrees
base      synthesized netlist  backpressure_seed_3  equal (802)                                                       n/a                                      agrees
base      synthesized netlist  exits                equal (11861)                                                     n/a                                      agrees
base      synthesized netlist  calls                equal (731)                                                       n/a                                      agrees
base      synthesized netlist  reset_core_seed_5    equal (764)                                                       n/a                                      agrees
base      synthesized netlist  reset_cfg_seed_6     equal (716)                                                       n/a                                      agrees
base      synthesized netlist  regs                 equal (1003)                                                      n/a                                      agrees
base      synthesized netlist  inval                equal (10618)                                                     n/a                                      agrees
base      synthesized netlist  random_seed_11       equal (5589)                                                      n/a                                      agrees
base      synthesized netlist  weak                 equal (150)                                                       n/a                                      agrees
base      routed netlist       workload             equal (3670)                                                      n/a                                      agrees
base      routed netlist       nest                 equal (7211)                                                      n/a                                      agrees
base      routed netlist       lanes                equal (1250)                                                      n/a                                      agrees
base      routed netlist       backpressure_seed_3  equal (802)                                                       n/a                                      agrees
base      routed netlist       exits                equal (11861)                                                     n/a                                      agrees
base      routed netlist       calls                equal (731)                                                       n/a                                      agrees
base      routed netlist       reset_core_seed_5    equal (764)                                                       n/a                                      agrees
base      routed netlist       reset_cfg_seed_6     equal (716)                                                       n/a                                      agrees
base      routed netlist       regs                 equal (1003)                                                      n/a                                      agrees
base      routed netlist       inval                equal (10618)                                                     n/a                                      agrees
base      routed netlist       random_seed_11       equal (5589)                                                      n/a                                      agrees
base      routed netlist       weak                 equal (150)                                                       n/a                                      agrees
ECO       RTL                  workload             equal (3670)                                                      0                                        agrees
ECO       RTL                  nest                 equal (7211)                                                      0                                        agrees
ECO       RTL                  lanes                equal (1250)                                                      0                                        agrees
ECO       RTL                  backpressure_seed_3  different (827 against 802)    transfer 571, cycle 1338  earlier  10, first at 1333  continuation at 1333  agrees
ECO       RTL                  exits                equal (11861)                                                     0                                        agrees
ECO       RTL                  calls                equal (731)                                                       0                                        agrees
ECO       RTL                  reset_core_seed_5    equal (764)                                                       0                                        agrees
ECO       RTL                  reset_cfg_seed_6     equal (716)                                                       0                                        agrees
ECO       RTL                  regs                 equal (1003)                                                      0                                        agrees
ECO       RTL                  inval                equal (10618)                                                     0                                        agrees
ECO       RTL                  random_seed_11       different (7775 against 5589)  transfer 181, cycle 360   earlier  8, first at 326    continuation at 354   agrees
ECO       RTL                  weak                 different (3715 against 150)   transfer 37, cycle 48     earlier  155, first at 39   continuation at 39    agrees
ECO       routed netlist       workload             equal (3670)                                                      0                                        agrees
ECO       routed netlist       nest                 equal (7211)                                                      0                                        agrees
ECO       routed netlist       lanes                equal (1250)                                                      0                                        agrees
ECO       routed netlist       backpressure_seed_3  different (827 against 802)    transfer 571, cycle 1338  earlier  10, first at 1333  continuation at 1333  agrees
ECO       routed netlist       exits                equal (11861)                                                     0                                        agrees
ECO       routed netlist       calls                equal (731)                                                       0                                        agrees
ECO       routed netlist       reset_core_seed_5    equal (764)                                                       0                                        agrees
ECO       routed netlist       reset_cfg_seed_6     equal (716)                                                       0                                        agrees
ECO       routed netlist       regs                 equal (1003)                                                      0                                        agrees
ECO       routed netlist       inval                equal (10618)                                                     0                                        agrees
ECO       routed netlist       random_seed_11       different (7775 against 5589)  transfer 181, cycle 360   earlier  8, first at 326    continuation at 354   agrees
ECO       routed netlist       weak                 different (3715 against 150)   transfer 37, cycle 48     earlier  155, first at 39   continuation at 39    agrees
========  ===================  ===================  =============================  ========================  =======  =================  ====================  ======
