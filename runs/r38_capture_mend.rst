Run 38: the capture mend laid out, and both ECO revisions made again on it
=========================================================================

Two faults of capture control were found with stimulus that keeps the
stream rules, on the base and on both ECO revisions:

* A capture that skipped a held inner loop wrote that loop's end line's
  continuation into its own lines. When it then ended with G, its lines were
  freed but the continuation stayed. A later replay of another body through
  the inner loop followed it into the freed lines, and at the last of them,
  whose last-held mark stayed and whose successor word was never written,
  handed back to a PC that no capture wrote (the macro model's start
  content in simulation).
* A body segment that ended with a taken backward branch of an inner loop
  that starts inside the segment ended the outer capture with G, so such an
  outer loop was never held.

The RTL mend (commit 2342d7a, specification, Capture) keeps the
continuation tentative in line control (64 flops, one a row) until the
capture holds its body, and clears it at any end without holding. A body
segment that ends with another loop's taken backward branch is written, and
the next segment must start a complete held body. The bench's capture run
(commit ba41615) has a directed case for each fault and one for an end at
the replacement of the armed entry. All three fail on the RTL before the
mend, on the base and on both ECO revisions:

.. code-block:: text

   BENCH FAIL redirect to xxxxxxxxxxxx, which the program does not produce (test capture, cycle 542, 658000)
   BENCH FAIL capture abort: A's replay after C ended sent 4 lines of I and 3 lines from 0x180 to 0x1c0
   BENCH FAIL capture inner_inside: CAPTURES rose by 1, not by two

With the mend every run passes on every revision, and the twelve replay
traces of the sign-off's runs equal the first release's on the RTL.

Layout of the base
------------------

The layout flow ran unchanged from synthesis in a working build of the
mended RTL, four threads a tool.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0 (run 36)
     - this run
   * - cells after synthesis, registers
     - 47,996, 13,784
     - 48,219, 13,849
   * - routed standard cells, SLVT
     - 54,121, 1.5%
     - 54,866, 1.8%
   * - design area (um2)
     - 11,699
     - 11,766
   * - global route overflow, tightest spot
     - 0
     - 0, 121% of what detailed routing can fill
   * - router violations
     - 0
     - 0
   * - flow's setup, func, SS / TT / FF (ps)
     - +73.3 / +197.2 / +249.1
     - +21.5 / +179.4 / +230.4
   * - flow's hold, SS / TT / FF (ps)
     - +16.2 / +8.1 / +5.1
     - +6.9 / +6.2 / +5.2

The worst setup path at SS now runs from ``fill_mask[2]`` through its
BUFx2 port buffer, the fill crossbar's count adder and two hold cells
(HB2xp67 and BUFx2, 65 ps) into ``u_fill_align.source[0][1]``. That port
had less than 150 ps of setup room after the tree, so it kept its BUFx2 and
took its hold from the repair (specification, Input hold). The placement
moved with the 223 new cells, and this fill path has 21.5 ps left. It
meets the target, and nothing was tuned for it.

Release 1.2's ECO revision on the new base
-------------------------------------------

The netlist edits name nets of one routed start, and synthesis of the
mended RTL renumbered every net. ``scripts/eco_remap.py`` carried the
edits from release 2.0's start to the new one by the values that each net,
cell and pin carries on 4,096 random patterns of the shared registers
(42 of the names had one match). ``eco/query_signals.txt`` and ``make
eco-query`` found the rest. The new base computes several terms in another
form. The issue check is no longer one net that every user reads. The nest
stack's push, pop and loop-back take the issue without a stop from the
lanes' halves, with lanes 4 to 7 at their last gate, and the exit count
computes the entry's pass inside its own gate.

A first set of edits in release 2.0's form (32 cells added, 4 removed) was
proved equal to the revision's RTL, but it put the whole new check ahead
of the nest stack's terms:

.. code-block:: text

   issue check into the nest stack at slow, estimated wires: slack 50.7 ps before, -102.0 ps after the edit, -102.0 ps after the repair

The edits that stand take the call and return marks into each lane's weak
term (a lane passes when it agrees, or when its counter is weak on a line
that is neither a call nor a return line). Each lane pair then takes one
OA22, as before, and the end-line term is a NAND3 of the base's lane halves.
The check and the nest stack's two issue terms are rebuilt from those
(43 cells added, 6 removed, proved equal):

.. code-block:: text

   cells added 43, removed 6, resized 31, moved 0; fillers and decaps taken out 854
   replay pointer loop at slow, estimated wires: slack 322.5 ps before, 322.4 ps after the edit, 322.4 ps after the repair
   issue check into the nest stack at slow, estimated wires: slack 50.7 ps before, -41.0 ps after the edit, 32.8 ps after the repair
   setup repair at slow, estimated wires: worst slack 27.1 ps after the repair

Its hold stage adds 44 hold cells (hold 5.2 ps at FF before, 6.0 ps after,
on the old wires). Against the start, that is 118 cells added or resized,
against 150, and 6 removed.

The capture-leak revision
-------------------------

Its edits read the start's abort, capture end and armed-entry replacement.
On 4,096 patterns the abort and the capture end carry the same values, so
the query ran again by hand on 32,768 patterns. That run tells them apart
(5,372 and 5,396 ones). The line counts take the release through three
pins and the call tracker's sixteen entries through sixteen: 2 cells added,
19 pins reconnected, proved equal. The issue check and the pointer loop
keep 32.8 and 322.4 ps. The mend clears a tentative continuation at an end
in the cycle of the replacement too, since that capture holds nothing, so
the revision's RTL patch is unchanged. The start hash is renewed
(265d237e).

Sign-off's draw of mutants
--------------------------

The default draw follows the RTL, so the new lines changed it. On commit
ba41615 the sign-off's function checks passed with two survivors: 5 (the
read stage's flush term, proved equal to the design by ``make
mutant-proofs`` in earlier runs, the same site) and 109, which inverts the
drop of tentative continuations in line control, which no run of the
twelve observes. The capture run fails on a copy with
mutant 109 (``BENCH FAIL redirect to 000000010180 hold 0 where none is
expected``), but the sign-off takes at most twelve runs, so the capture run
stands beside them as one of the project's own checks.

Not done here: the hold-buffer classes and the power split were not
measured on this layout, which run 40 replaced.
