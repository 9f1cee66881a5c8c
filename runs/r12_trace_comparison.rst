Run 12: replay traces of both revisions against the first release
=================================================================

The base revision must give the replay trace of the first RTL release
(4519a00) cycle for cycle, on its RTL and on its netlists. The ECO revision
may depart from that trace only where a weak counter lets replay go on past
a disagreeing line. Every other cycle must equal the base. We ran the twelve
bench runs of ``design.json`` with ``+trace`` on each source below and
compared every transfer at ``replay_*`` (cycle, slot mask and micro-op
digest) with the reference traces in ``tests/cases/traces``. The base rows
come from the layout of run 14 (commit b830a4d) and the ECO rows from the ECO
stage on that layout (commit d61e717), with the bench of commit 9de4e96.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - revision
     - source
     - files
   * - base
     - RTL
     - ``rtl/`` and the bench in ``tb/``
   * - base
     - synthesized netlist
     - ``build/flow/synth/synth.v`` (sha1 cc2554eb)
   * - base
     - routed netlist
     - ``build/flow/final/vettore_lb.v`` (sha1 659f81c6)
   * - ECO
     - RTL
     - the patched copy that ``make eco-sources`` wrote into
       ``build/flow_eco``, with the ECO bench
   * - ECO
     - routed netlist
     - ``build/flow_eco/final/vettore_lb.v`` (sha1 cd4314b3)

Netlists run in four states from X on the kit's cell models, without delays.

How an ECO difference is judged
-------------------------------

The ECO bench (the base bench with ``eco/tb.patch``) runs its model in the
ECO revision and checks every transfer and redirect of the block against
it. Under ``+trace`` it prints ``CONTINUATION <cycle>`` in the cycle in
which the model decides a continuation. The model decides when it pairs the
line with its predictor entry, which is no later than the line's transfer.
A difference in an ECO trace is explained when the first differing transfer
comes at or after a continuation of the same run and the run ends in
``BENCH PASS``. A difference before the first continuation is unexplained
and fails the record. So does any difference in the base, a missing log or
reference trace, a line that does not parse, a run without ``BENCH PASS``
and a simulator that exits with an error.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - source
     - base
     - ECO
   * - RTL
     - 12 equal
     - 9 equal, 3 explained
   * - synthesized netlist
     - 12 equal
     - 9 equal, 3 explained (an earlier run, below)
   * - routed netlist
     - 12 equal
     - 9 equal, 3 explained

In each of the three ECO differences the first differing transfer is the
continued line itself. It goes out in the cycle of the continuation's
redirect (``pred_redirect`` with ``pred_hold`` 1, seen in a rerun with
``+debug``), while the base has ended replay before that line and sends its
next one some cycles later.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 28 28

   * - run
     - transfer
     - continuation
     - reference
     - ECO
   * - ``weak``
     - 37
     - 39
     - ``TRACE 58 07 b400842531000b9c``
     - ``TRACE 48 3f 37ae7020388813ce``
   * - ``backpressure_seed_3``
     - 571
     - 1333
     - ``TRACE 1350 3f 75bc5e53a46f30c6``
     - ``TRACE 1338 0f 4630aa538fc8a421``
   * - ``random_seed_11``
     - 181
     - 354
     - ``TRACE 372 ff 58d5aea6d70e547f``
     - ``TRACE 360 ff 3fec60c2d70607e3``

In ``random_seed_11`` the first continuation, decided in cycle 326, is
cancelled by the misprediction resolved in cycle 331 before its line is
sent. The trace stays equal until the second one. The ECO's ``weak`` run
also runs the bench's directed ECO cases after the base's program, so its
trace holds 3,715 transfers against the reference's 150. After the first
difference the two revisions take different paths, and only the model holds
the ECO's trace there.

The ECO's routed netlist gives the same rows as the ECO RTL. In an earlier
run of the record on the same RTL and bench, made before the ECO stage
existed, the ECO's synthesized netlist gave the same ``TRACE`` and
``CONTINUATION`` lines as the ECO RTL in all twelve runs; that run's sources
are not in the table below.

How it was made
---------------

``make trace-record`` runs ``make trace-logs`` for every source of
``RECORD_SOURCES`` (by default the base's three and the ECO's RTL and routed
netlist) and then ``scripts/trace_record.py``, which writes the table below.
We ran ``make trace-record ECO_BUILD=build/flow_eco`` at commit d61e717. It
took 1 minute 50 seconds and gave 60 rows: 54 equal, 6 explained, none
unexplained. ``make trace-record-selftest`` runs the script's 17 cases of
bad input (a changed transfer must come out different at its cycle, and a
difference ahead of every continuation unexplained), which all fail as they
must.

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
base      RTL                  inval                equal (721)                                                       n/a                                      agrees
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
base      synthesized netlist  inval                equal (721)                                                       n/a                                      agrees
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
base      routed netlist       inval                equal (721)                                                       n/a                                      agrees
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
ECO       RTL                  inval                equal (721)                                                       0                                        agrees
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
ECO       routed netlist       inval                equal (721)                                                       0                                        agrees
ECO       routed netlist       random_seed_11       different (7775 against 5589)  transfer 181, cycle 360   earlier  8, first at 326    continuation at 354   agrees
ECO       routed netlist       weak                 different (3715 against 150)   transfer 37, cycle 48     earlier  155, first at 39   continuation at 39    agrees
========  ===================  ===================  =============================  ========================  =======  =================  ====================  ======
