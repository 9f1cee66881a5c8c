Run 13: the four mutant survivors of run 07
==========================================

The mutant draw of run 07 left four survivors. Both bars passed, but each
survivor stood for a behaviour that no run reached, so we worked out from the
specification what each one changes at the ports.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1183 s
           note: survivor 5 (all): rtl/vlb_replay_align.sv:129: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass
           note: survivor 12 (all): rtl/vlb_cfg_port.sv:38: u_cfg_port.settle[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 2)
           note: survivor 24 (all): rtl/vlb_capture.sv:318: bit 0 of a constant inverted in 'abort = 1'b1;', in the logic of u_capture.write_leaf
           note: survivor 107 (control): rtl/vlb_capture.sv:317: u_capture.armed_lost stuck at 0 in 'flush_q || blocked || armed_lost', in the logic of u_call_tracker.record_first

Each mutant was applied by hand to a copy of the RTL and run through all
twelve bench runs in Verilator, before and after the bench changes below.

Mutant 12: register port reset hold-off
---------------------------------------

Without the two-cycle hold-off after a register port reset, a request can
start while an acknowledge of the access that the reset cut off is still in
the synchronizer. This needs a reset of one cycle that begins at the edge
where a request starts: the core side still serves that request, and its
acknowledge reaches the cfg side just after the reset. The mutant starts the
request held through the reset at once and takes that late acknowledge for
its own, so ``cfg_ack`` rises, falls one cycle later while ``cfg_req`` is
still 1, and rises again when the new access is acknowledged. The
specification keeps ``cfg_ack`` up until the requester lowers ``cfg_req``,
and allows an early fall only after a core reset.

* The bench now checks at every cfg_clk edge that ``cfg_ack`` does not fall
  while ``cfg_req`` is 1, unless a core reset fell during that handshake.
* The reset_cfg run ends with that reset of one cycle and holds the request
  four cycles after ``cfg_ack`` rises.

.. code-block:: text

   BENCH FAIL cfg_ack 0, cfg_rdata 564c4201 while cfg_req was held after a one-cycle register port reset (test reset_cfg, cycle 2053, 2336000)
   BENCH FAIL cfg_ack fell while cfg_req was 1 (test reset_cfg, cycle 2061, 2345000)

Mutant 107: armed entry replaced during capture
-----------------------------------------------

Without ``armed_lost`` a capture goes on after its armed detector entry is
replaced, and action E then holds the body in the entry that now belongs to
another branch and starts replay. The specification ends such a capture with
G. The replacement can only come while a held inner loop is skipped, since
any other backward branch in the body ends the capture in the same cycle.

The nest run ends with a new program, run from an empty detector. The outer
loop branch takes entry 0, the second iteration fills the other fifteen
entries, holds the inner loop at its last iteration and arms the outer loop.
In the third iteration the outer capture skips the inner loop, which branches
once to a loop that has never run, and that loop's first taken branch
replaces entry 0. Nothing is replayed, and the bench checks that the capture
started, that entry 0 was replaced, and that no body was hit. The mutant
replays the outer body in the fourth iteration.

.. code-block:: text

   BENCH FAIL pred_hold high outside replay (test nest, cycle 8575, 9582000)

The program adds 61 pass-through transfers to the nest run. We wrote its
reference trace again with the first release, by the recipe of
``make traces`` limited to that run, and the old trace is an exact prefix of
the new one.

Mutant 5: flush term of the pass-through write
----------------------------------------------

``pass_valid`` and ``flush_q`` are loaded at the same edge, ``pass_valid``
with ``pass_load & ~flush_now`` and ``flush_q`` with ``flush_now``, and both
clear in reset. They are never 1 together, so the term changes no output.
``make mutant-proofs`` proves this with a sequential equivalence check of the
whole block (Yosys and ABC's induction-based signal correspondence), from
zeros and with every input free. The macros, the synchronizers and the cfg
side of the register port are cut out, their outputs shared by both copies
and their inputs compared. What remains runs on core_clk alone, and each
clock gate is turned into a load enable. A damaged copy that never writes
pass-through lines must come out different in the same run.

.. code-block:: text

   mutant 5: equivalent, as expected
   mutant damage: different, as expected
   2 passed, 0 failed

The sign-off's own proof does not decide it within its limit, so the mutant
is still listed as a survivor there, and equivalent in
``tests/mutants/equivalent.txt``.

Mutant 24: a write in the abort cycle
-------------------------------------

The mutant writes the segment in c1 into the next free leaf line in each
FILL cycle that aborts on a flush, an invalidate, a cleared ``ENABLE``, a
replaced armed entry or a missing predictor entry. The allocation is restored in the same cycle, so
the line stays free, and a later capture writes its PC word, its line
control row and the banks of its own micro-ops again. Only the banks above a
shorter segment's last lane keep the mutant's data, and they reach
``replay_uop`` only in lanes outside ``replay_mask``, which the interface
does not define. We compared the replay port of every run, with the unchanged
RTL and with the mutant: the lanes of ``replay_mask`` agree in all twelve
runs, and other lanes differ in workload (86 transfers), inval (40) and
random (695). The mutant is therefore neither caught nor equivalent, and it
stays a survivor.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 07
     - this run
   * - mutants, all
     - 90% (27 of 30)
     - 93.3% (28 of 30)
   * - mutants, control
     - 95% (19 of 20)
     - 100% (20 of 20)
   * - survivors
     - 5, 12, 24, 107
     - 5 (proved equivalent), 24
   * - bench runs in Verilator, all twelve
     - 2.6 s
     - 2.5 to 3.0 s, with the machine loaded

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 256 s
           note: survivor 5 (all): rtl/vlb_replay_align.sv:129: flush_q stuck at 0 in '~flush_q', in the logic of u_replay_align.write_pass
           note: survivor 24 (all): rtl/vlb_capture.sv:318: bit 0 of a constant inverted in 'abort = 1'b1;', in the logic of u_capture.write_leaf

The report gives ``all: 93.333 % (at least 85), 28 of 30 caught (2 others
proved equivalent)`` and ``control: 100 % (at least 70), 20 of 20 caught``.
``signoff run --only bench,mutants``, ``make trace-check`` and the netlist
trace checks (``trace-check-synth``, ``trace-check-final``) passed, 12 of 12
runs each.

Open points
-----------

* Mutant 24 stays a survivor, as above.
* ``make traces`` refuses to write any reference: the first release fails the
  ``WEAK_EXITS`` reads of the backpressure, regs and weak runs, at their end.
* Capture ends with F, not G, when the segment that ends it also replaces
  the armed detector entry (a call to a function that is not a leaf, for
  example). The body is not held, but its lines are not freed. This was found
  by reading the RTL and is not run.
* The flow's own equivalence tool, run on a synthesized netlist of mutant 5
  against the RTL with both resets applied, ended without an answer after 15
  minutes, since it found no relation between the registers. The proof
  therefore runs on open tools.
