Vettore-LB specification
========================

Vettore-LB is the loop replay buffer of one server core. It sits in line
between decode and rename. Every decode line passes through it, and when a
held loop comes round again the block replays the loop to rename, one line
per cycle, while fetch and decode idle. The block is one flat level,
``vettore_lb``, in ASAP7 at 900 MHz, with about 50,000 standard cells and ten
64x64 two-port macros. The ports, registers and handshakes are in
:doc:`interface`. This document is the plan that the RTL, the reference model
and the testbench are written from.

Terms
-----

Segment
   One decode line: up to eight micro-ops of one fetch block, with one PC.
   The predictor stream gives exactly one entry per segment, in program
   order.

Line
   One row of the micro-op array. A line holds one segment, so lines are never
   packed across segments. The array holds 64 lines.

Body
   The lines of one captured loop, from its first line (the loop start) to its
   end line (the line that ends with the loop branch).

Leaf region
   The lines of a function with no call, return-free loop or nested call,
   called from a body and held once.

Continuation
   The line that follows a loop's end line when the loop exits, held in the
   next-line pointer of the end line.

We use these segment rules, which decode and the predictor keep
(:doc:`interface` gives them as port rules):

* A segment ends after a backward conditional branch, taken or not, after a
  call, a return, a jump or an indirect jump, and after a forward conditional
  branch that is predicted taken. Such a branch is always in the last valid
  lane of its segment.
* The micro-op that follows a backward branch's fall-through starts a new
  segment whose PC is the branch's fall-through PC.
* Bit 63 of a branch micro-op is its predicted direction (1 is taken). The
  block treats every other micro-op bit as opaque.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - content
   * - top
     - ``vettore_lb``
     - ports, port registers, reset synchronizers, wrappers
   * - capture control
     - ``vlb_capture``
     - capture states IDLE, FILL and ACTIVE, line allocation
   * - detector
     - ``vlb_detector``
     - 16 entries of backward-branch PC, target PC, fall-through PC,
       taken-in-a-row count (8 bits), held flag and first line
   * - call tracker
     - ``vlb_call_tracker``
     - 16 entries of callee start PC and leaf region (first and last line)
   * - predictor queue
     - ``vlb_pred_queue``
     - eight predictor entries in flops, with all 16 counter bits
   * - fill alignment
     - ``vlb_fill_align``
     - 8x8 crossbar that packs the valid lanes of a segment into banks 0 to n-1
   * - micro-op array
     - ``vlb_uop_array``
     - eight ``vlb_sram_64x64`` banks; bank b holds packed micro-op b of
       every line
   * - line store
     - ``vlb_line_store``
     - two ``vlb_sram_64x64``: line PC with fill mask, and resolution data
   * - line control
     - ``vlb_line_ctrl``
     - flops for 64 lines: next-line pointer, marks, checked-branch mask,
       recorded directions and trip copy (read at loop-start lines)
   * - nest stack
     - ``vlb_nest_stack``
     - four levels of start line, iteration count, predicted trip, confidence
       and last-iteration flag; end marks close a level
   * - trip predictor
     - ``vlb_trip_predictor``
     - ``TRIP_ENTRIES`` entries of 12-bit loop-PC tag, 8-bit last trip count
       and 2-bit confidence, trained by branch resolution
   * - replay pointer
     - ``vlb_replay_ptr``
     - current line, return register, next-line select, read address of all
       ten macros
   * - exit term
     - ``vlb_exit_term``
     - branch direction check of the line being issued
   * - replay alignment
     - ``vlb_replay_align``
     - PC check, 8x8 crossbar that returns each micro-op to its decode lane,
       output queue and output register
   * - register port
     - ``vlb_cfg_port``, ``vlb_regs``
     - cfg_clk side of the handshake; core_clk register file and counters
   * - wrappers
     - ``vlb_sram_64x64``, ``vlb_clock_gate``, ``vlb_sync``
     - fakeregfile_64x64, ICGx1 clock gate, two-flop synchronizer

``TRIP_ENTRIES`` is the only sizing parameter. It is set before the first RTL
release so that the placed cell count comes nearest to 50,000, within 32 to 80
entries.

Normal operation
----------------

Pass-through
~~~~~~~~~~~~

While the block is not replaying, each segment from decode is paired with the
head of the predictor queue, which must hold the segment's entry. The entry is
consumed, and the segment passes to the output queue unchanged. A segment is
accepted in cycle c0 and is in the output register two cycles later when the
output queue is empty.

Detection
~~~~~~~~~

The detector trains on the entry of every line that is sent to rename: a
segment from decode in its pairing cycle (c1), and a replayed line once it has
passed its checks (c3). An entry whose line is not sent trains nothing, since
the front end gives it again after the redirect. Only entries with
``pred_bwd_valid`` train, looked up by their backward-branch PC.

* A hit on a taken outcome increments the taken-in-a-row count, which
  saturates at 255. A hit on a not-taken outcome clears it.
* A miss on a taken outcome allocates an entry with count 1. The victim is the
  first invalid entry, else the next entry in round-robin order. A held body
  whose detector entry is replaced can no longer be hit.
* For a replayed end line, the outcome is the direction that replay follows,
  not the predictor's.
* A misprediction whose branch resolves not taken clears the count of the
  entry with that backward-branch PC, since the predicted path that the
  detector saw had gone on round the loop.

When a taken outcome leaves a count of two or more on an entry that is not
held, while ``CTRL.ENABLE`` is 1 and capture control is IDLE, capture is armed
with that entry (action B of the reference document on loop buffers with
forward-branch handling, section 3.2). Its target is the start PC and its
backward-branch PC the loop branch. A later arming replaces an earlier one
that has not started.

Capture
~~~~~~~

Capture control has the states of that reference: IDLE, FILL and ACTIVE.
Capture starts with the next segment whose PC equals the armed start PC. Each
segment then becomes one line, written in the cycle after its acceptance (c1):
its micro-ops are packed into banks 0 to n-1, the line store gets its PC and
fill mask, and line control gets its marks, its checked-branch mask and the
recorded directions. The checked lanes are those that hold a conditional
branch (kinds 1 and 2), and the recorded direction of a lane is the high bit
of its counter in the paired predictor entry. The resolution word of a line is
written when the next segment arrives, since it holds that segment's PC (the
successor PC).

Capture keeps a link register, the line whose next-line pointer receives the
next line written. After a normal line it is that line. After a call to a
leaf that is already held it is empty, since the call line points to the leaf
and the return goes to the call line plus one. After a skipped inner loop it
is the inner loop's end line, whose next-line pointer is the continuation.

Body lines are allocated upward from line 0 and leaf lines downward from
line 63. When an armed capture starts with fewer than eight free lines, the
whole array is cleared first (every held flag, every call-tracker entry, the
allocation and every trip-predictor first line), and the first line is then
written as line 0. Line-control rows keep their contents, since a row is only
read once a new capture has linked it again. The trip copy of a loop's first line is loaded at
capture from its trip-predictor entry, if it has one, and is otherwise 0 and
not confident.

Capture ends in one of these ways.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - action
     - case
     - result
   * - E
     - the last line written ends with the loop branch, taken, and the next
       segment has the start PC
     - the last line is the end line; the detector entry is held with its
       first line; the trip predictor allocates the loop; the segment is the
       first hit on the new body and replay starts
   * - E
     - the last line written ends with the loop branch, not taken
     - the same, completed when the next segment arrives and writes the end
       line's successor word; that segment is not a hit, since the loop has
       ended, and the end line has no continuation
   * - F
     - no free line for the next segment, looked at before the segment's
       branches (so also where it ends with a backward branch other than the
       loop branch)
     - part-held body: the last body line written gets the last-held mark
       (right after a return, the call line, and the leaf region stays
       unmarked) and the body is held; inside a callee the body ends with
       the call line and the callee's lines are freed, as for a callee that
       is not a leaf
   * - F
     - a return or an indirect jump at body level, a call to a function that
       is not a leaf, or a held loop's start right after a return
     - part-held body, ending with that line. Where the callee is the
       cause, it ends with the call line and the lines written for the callee
       are freed. At a held loop's start right after a return it ends with
       the call line, the last body line, and the leaf region stays held and
       unmarked. It is completed when the next segment arrives and writes the
       last line's successor word; that segment is not a hit, and a
       misprediction before it turns F into G
   * - G
     - a misprediction, an invalidate, ``CTRL.ENABLE`` cleared, the start PC
       after any other line, a backward branch that is neither the loop branch
       nor a held inner loop's (see below), the armed detector entry replaced,
       the 256th segment skipped in a row (the segment that links an inner
       loop or a held leaf is not counted), or a part-held body that would
       hold only its first line
     - nothing is held; the lines written and the call-tracker entries made
       by this capture are freed

An armed segment with the start PC that ends with a return, an indirect jump
or a backward branch other than the loop branch disarms capture and does not
start it. A hit also disarms capture. If the armed detector entry is
replaced in the cycle of action E, the body is not held and the trip predictor
learns nothing, but the replay that E starts runs to its end.

A segment whose PC is the start of another complete held body (an inner
loop) is not written. The line in the link register gets that body's first
line as its next-line pointer, with a mark that the next line starts a loop,
and the
segments of the inner loop are skipped until one arrives with the inner loop's
fall-through PC. That segment is handled as a new segment with the inner end
line in the link register: it is written as the continuation, or, when it
starts a further held body, that body is linked and skipped in turn.

The continuation belongs to the row of another held body and points into
this capture's lines, so it is tentative until the capture holds its body. A
capture that ends without holding it (G, or an end in the cycle that replaces
its armed detector entry) clears every tentative continuation that it wrote.
That end line's continuation is then not set, and a body that replays through
the inner loop hands back to its fall-through PC at the exit (Line order in
replay, rule 4). The continuation that the row held before is not restored.
So no row of a held body points into lines that no held body owns.

An inner loop can start inside a segment of the outer body, so that the
segment ends with the inner loop's backward branch. A body segment that ends
with a taken backward branch other than the loop branch is therefore written
as a normal line, with that branch as a checked lane. The next segment, the
branch's target, must then start a complete held body, which is linked and
skipped as above. Any other next segment ends the capture with G, as does a
backward branch other than the loop branch that is not taken.

A segment that ends with a call is written with the call mark. If the call
tracker holds the callee's start PC, the call line's next-line pointer is set
to that leaf region and the callee's segments are skipped up to and including
the one that ends with a return. Otherwise the callee's segments are written as
a new leaf region, the last with the return mark, and the tracker records the
region when its return arrives. A callee with a call, an indirect jump
(kinds 6 and 7, since kind 6 can be an indirect call), a backward branch or a
held loop start is not a leaf (F). The body resumes at the call line plus
one, so the return line of any call is the call line plus one.

Hits and replay start
~~~~~~~~~~~~~~~~~~~~~

In IDLE with ``CTRL.ENABLE`` set, a segment whose PC is the start PC of a held
body is a hit (action C), unless its own successor would end replay at once
(a one-line body whose entry predicts the exit); such a segment simply passes
through. The hit segment itself passes to rename from decode,
and the block treats it as the first line of the body: the rules of the next
section choose the line after it. The nest stack is loaded with one level:
the body's first and end lines, the iteration count from the detector entry's
taken-in-a-row count (so a hit in the middle of a run keeps counting), and the
trip copy of the first line. Since the hit segment's micro-ops come from
decode, its own end-line decision follows its entry's ``pred_bwd_taken``,
and an entry without a backward branch (``pred_bwd_valid`` 0) counts as not
taken.
``pred_hold`` rises, fetch stops, and every segment that arrives from decode
while replay lasts is accepted and dropped, since replay supplies the same
lines.

The replay pointer holds the line after the hit segment in the cycle after the
hit (c2). The pointer register drives the read address of all ten macros, so
the line is read at the end of c2, checked and unpacked in c3, and is valid at
``replay_*`` in c4. When the paired entry is already in the predictor queue and
the output queue has room, the first replayed line therefore reaches rename
four cycles after the hit segment is accepted, three cycles after the
detector hit.

Line order in replay
~~~~~~~~~~~~~~~~~~~~

Each cycle the pointer issues one line when the output queue has a free slot
for it and the predictor queue holds the entry that pairs with it. Each issued
line consumes one entry. The line after the current line L is chosen in this
order:

1. L has the last-held mark: replay hands back after L.
2. L has the call mark: L+1 is saved in the return register and the next-line
   pointer is taken.
3. L has the return mark: the line in the return register is taken.
4. L is the end line of the top nest level: the loop exits when the level is
   confident and its last-iteration flag is set, or, when it is not confident
   (and always for the hit segment), when the paired entry's
   ``pred_bwd_taken`` is 0. Otherwise the loop goes back to the level's start
   line and the iteration count is incremented. On an exit the level is
   popped. An empty stack then ends replay with a redirect to the
   fall-through PC. Otherwise the end line's next-line pointer (the
   continuation) is taken, and a continuation that is not set hands back to
   the fall-through PC.
5. Otherwise the next-line pointer is taken.

A next-line pointer or continuation that carries the loop-start mark leads to
the first line of an inner loop. That line pushes a nest level in the cycle in
which the pointer holds it, with count 0 and the line's own trip copy, and its
last-iteration flag is computed from that trip copy in the same cycle. A
loop-back pushes nothing. End lines are known by their end mark, which closes
the top level. A push on a full nest stack ends
replay before that line, which is not sent, with a redirect to its paired
entry's PC.

The capture rules bound the call depth in a body to one, since a leaf region
holds no call, so the pointer stack of returns is a single return register.

A level is confident when its copy of the trip predictor's confidence is 2 or
more. Its last-iteration flag is registered and is set when the iteration
count plus one is at least the predicted trip. At a push it is computed from
the pushed line's own trip copy in the same cycle, so a one-line inner loop
can exit on its first iteration.

Bit 63 of the last valid micro-op of a replayed end line is written with the
direction that replay follows, whichever predictor decided it.

Handing back after L means that L is sent and replay then ends with a redirect
to L's successor PC from the resolution word.

Exit checks
~~~~~~~~~~~

Each issued line L is checked against its paired entry E. The oldest line's
check wins, and every line issued behind a line that is not sent is cancelled.

* Branch check, in the issue cycle (the exit term): a lane in L's checked mask
  whose recorded direction differs from the high bit of E's counter for that
  lane. The loop branch of an end line is left out, since rule 4 decides it.
  L is not sent, and replay ends with a redirect to E's PC. The ECO revision
  instead goes on past most lines whose disagreeing counters are all weak.
* PC check, in the read cycle: E's PC differs from L's PC. L is not sent, and
  replay ends with a redirect to E's PC.
* An end line whose paired entry has no backward branch fails as the branch
  check does.
* Path difference: at an end line of a confident level, replay's direction
  differs from E's ``pred_bwd_taken``. L is sent. If replay goes on, the block
  redirects the predictor to replay's next line (the target PC on a loop-back,
  the fall-through PC on an exit) with ``pred_hold`` kept high. The pointer
  issues nothing more until the redirect has emptied the predictor queue, and
  the next line pairs with the first new entry. If the exit empties the nest
  stack, replay ends as in rule 4.

Every redirect, for any cause, goes out in the cycle after the read cycle of
the line that caused it (c4), and empties the predictor queue, including
entries taken at its own edge.

Where a full nest stack or a waiting ``INVAL`` write ends replay at a line
whose branch or PC check also fails, one redirect serves both and ``EXITS``
counts the line. ``WEAK_EXITS`` counts each line that is not sent while its
branch check finds disagreeing lanes, all with a weak counter (01 or 10),
and its PC check passes, whatever else ends replay at that line.

Replay also ends, without a redirect, on a misprediction from branch
resolution and on an invalidate transfer. Both discard everything in flight.
An ``INVAL`` register write instead ends replay at the next line issued,
which is not sent, with a redirect to its paired entry's PC (not counted in
``EXITS``), ends a capture with G, and clears the held bodies once replay has
ended. Hits wait until then.

Every end of replay lowers ``pred_hold``. Lines already in the output queue
are still sent, except at a misprediction or an invalidate transfer.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The output queue holds five lines, the output register included. A slot is
taken when a segment is accepted at the fill port or a line is issued by the
pointer. It is freed at the edge where its line transfers at ``replay_*``, or
when the line is cancelled. A segment accepted at the edge that ends the hit
segment's c1 still takes a slot, and frees it at the edge that ends its own
c1, where it is dropped. ``fill_ready`` and the pointer's issue use the
count of free slots as registered at the previous edge, so a slot freed at
edge E can be taken at edge E+1. Four slots cover the four cycles from a
pass-through slot's reservation to its reuse, and the fifth is spare.
Pass-through and replay both run at one line a cycle with ``replay_ready``
high.

Trip predictor
~~~~~~~~~~~~~~

The trip predictor is fully associative, with round-robin replacement. Its tag
is ``pc[13:2]`` of the loop branch. Each entry also keeps a running count of
taken resolutions and the first line of its body, with a valid bit. An entry
is allocated, or its first line updated, at action E. An array clear and an
invalidate clear every first-line valid bit but keep the trained counts. A
resolution whose tag hits an entry trains it:

* taken: the running count is incremented, saturating at 255;
* not taken: the trip is the running count plus one (saturating at 255). If it
  equals the last trip, the confidence is incremented to at most 3, else it is
  cleared and the last trip is replaced. The running count is cleared. An
  entry with a valid first line then refreshes that line's trip copy (last
  trip and confidence) in line control.

A trip of 255 is never confident. A resolution in the cycle of an allocation
of the same tag, or of the entry that the allocation replaces, is dropped, and
the allocation wins. The resolution port carries no branch kind, so a forward
branch whose PC has the same tag trains the entry too. Such aliasing only
lowers the confidence or gives a wrong trip, which the predictor's own
direction or execute's misprediction then corrects.

A resolution trains the trip predictor in the cycle after its transfer, and
the allocation at action E takes place in the cycle after E's c1. Resolutions
of a newly allocated tag that transfer at the edge that starts E's c1 or at the
next edge are therefore not counted. A refreshed trip copy reaches a nest push
in the cycle that starts at the second edge after the resolution's transfer,
and no earlier one.

Micro-op array and line store
-----------------------------

Every macro is a ``fakeregfile_64x64`` behind ``vlb_sram_64x64``, with the
read port on ``rclk`` and the write port on ``wclk``, both on core_clk. A read
address is taken at the rising edge, and the word is valid 218 ps later (the
kit's typical-only view). The PC macro word is ``{8'b0, fill_mask, pc}``. The
resolution word is ``{kind code, successor PC}``, where the kind code gives two
bits a lane (0 none, 1 forward conditional, 2 backward conditional, 3 other
control transfer).

A segment of n micro-ops writes banks 0 to n-1 of its line, and the other
banks keep the words of an earlier segment. Replay alignment gives a lane of
rank r (the number of valid lanes below it) the word of bank r. A lane outside
``replay_mask`` thus carries the next valid lane's micro-op as held, or, above
the last valid lane, the older word of bank n. The interface leaves these
lanes undefined. The bench checks them against its model of the banks all the
same, since a write to the array that no valid lane reads shows only there.

A write and a read of one address in one cycle never occur, since capture and
replay are never active together and the delayed resolution write of action E
happens in the hit cycle, one cycle before the first read. The wrapper model
returns an unknown word if they do, and an assertion fails.

Pipeline
--------

The cycle behaviour below is fixed at the first RTL release. Timing closure
may restructure logic but must keep every replay trace identical.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - fill side
     - replay side
   * - c0
     - segment accepted into the fill port register
     -
   * - c1
     - predictor pairing, start-address match (hit), capture write
     -
   * - c2
     - pass-through stage
     - pointer holds the line, reads line control, forward-branch check,
       next line, macro read address
   * - c3
     - pass-through in the output register
     - macro read, PC check, replay alignment
   * - c4
     -
     - line in the output register

Latency and throughput
----------------------

A segment accepted at rising edge E is in the fill port register from E, is
valid at ``replay_*`` from edge E+2, and transfers at edge E+3 when
``replay_ready`` is high (pass-through). After a hit segment accepted at edge
E, the first replayed line is valid from edge E+3 and transfers at edge E+4,
directly behind the hit segment. The hit-to-replay latency is
therefore four cycles from the acceptance of the hit segment, and three from
the detector hit. The requirement allows four.

In replay the pointer issues one line each cycle, so a loop of full lines
reaches eight micro-ops a cycle, 7.2 G micro-ops/s at 900 MHz. Shorter lines
give proportionally less, since lines are never packed across segments. The
pointer stalls only when the output queue has no free slot, when the paired
predictor entry has not arrived, and for the queue refill after a path
difference.

The replay pointer loop
-----------------------

In one cycle the pointer reads line control for the current line, decides the
trip-count exit from the registered last-iteration flag, pops the nest stack
or takes the return register, selects the next line by priority and loads the
pointer register. The pointer register drives the read address of all ten
macros directly, so the address fanout is a second path from the same flops.
We budget both at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part
     - loop, ps
     - address, ps
   * - period
     - 1111
     - 1111
   * - setup uncertainty
     - 35
     - 35
   * - 5% derate on clock and data paths
     - 70
     - 70
   * - clock to Q of a scan flop with its output inverter
     - 95
     - 95
   * - line-control read, 64 to 1 with a one-hot select
     - 200
     -
   * - branch check, exit, pop, push and priority select
     - 250
     -
   * - setup of the pointer flop
     - 30
     -
   * - address fanout to ten macros, up to 100 um
     -
     - 120
   * - macro address setup, 50 ps with the 10% derate of a typical-only view
     -
     - 55
   * - macro clock pins placed early for the macros' 50 ps hold
     -
     - 30
   * - margin
     - 431
     - 706

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 16 40

   * - clock
     - period
     - pin edge
     - domain
   * - core_clk
     - 1.111 ns (func), 10 ns (shift)
     - west
     - everything but the register port's cfg side
   * - cfg_clk
     - 10 ns (func and shift)
     - east
     - register port, cfg side

The clocks are asynchronous. Only the register port crosses between them: the
request and acknowledge levels pass through two-flop synchronizers, and the
address, write data and read data cross as data that the handshake holds
stable. Each domain has its own reset pin, taken through a two-flop
synchronizer, so reset is asserted and released on the domain's clock. Every
other flop has a synchronous reset, since the kit's scan flops have none
asynchronous.

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` and ``test_mode``
are 1, and ``test_mode`` takes each reset straight from its pin. Clock gates
are ``vlb_clock_gate`` around ICGx1 cells, with the test enable on
``scan_en``. There are 16 scan chains. Chains 0 to 14 hold the core_clk flops,
balanced, and chain 15 the cfg_clk flops. No chain crosses a domain or ends on
a synchronizer's first stage.

A register with a reset that sits behind a clock gate has the synchronized
reset in its gate's enable, so a reset clears it whatever its load enable.

The handshake outputs are forced to 0 by the synchronized reset through a
gate after their flops. In ``shift`` the reset comes from its pin, so the pin
reaches those outputs through logic; the shift constraints bound that path
like the other reset paths.

Each clock's root buffer sits beside its clock pin, so that the tree starts
at the block's edge. The tree builder alone once left the ``core_clk`` root
65 um inside the block, an unbuffered wire from the pin that the timing
models read later than the flat block does (run 39).

The macro clock pins are clocked early against the mean arrival at the
registers, by their own buffers on the register tree. The routed layout of
the first release has them 17 to 46 ps early at the slow corner and 15 to
33 ps at the fast corner (run 05), for the macros' 50 ps hold.

Input hold
~~~~~~~~~~

Every input has a minimum delay of 0 at the mean register arrival, so a path
from a port must take as long as its capture clock comes after that
arrival, plus the register's hold time and the 8 ps uncertainty. The fill
port register and the predictor queue's slots sit behind clock gates, and
their registers are clocked about 21 ps after the launch at FF. Their paths
need about 36 ps at FF and 50 ps at SS, and without hold cells they have
11 to 13 ps at FF, nearly all of it the port buffer. Release 1.3 was up to
24 ps short at FF and 27 ps at SS on these paths, and its repair met that
with 2,176 buffers (BUFx2 and BUFx4), placed at each load, so that the eight
slots of a predictor bit got eight chains (run 33).

We meet the need at the port instead:

- After the setup repair at the tree, every input port that misses the hold
  margin gets HB4xp67, the kit's largest delay buffer, as its own port
  buffer, where the port's setup slack at SS leaves 150 ps. HB4xp67 gives
  30 to 40 ps at FF against 12 to 15 ps for a BUFx2, and one cell serves all
  the loads of the port. In run 34, 793 of the 917 input port buffers became
  HB4xp67.
- The hold repair may use the kit's delay buffers HB1xp67 to HB4xp67, which
  give the most delay for their area. Every other ``xp`` cell stays barred,
  in synthesis and layout alike. These are gates under unit drive, 20 to 25%
  slower than their x1 twins into 2.88 fF at SS (NOR2xp33 27.9 ps against
  NOR2x1's 22.8 ps), which sizing would put on the paths of the replay
  pointer loop for their area, and the synthesized netlist, which stays, was
  mapped without them.
- Port buffers keep their size through the hold repair. Timed at FF alone,
  the repair on the routed layout took 23 of them down to HB1xp67, and one,
  on the long wire from ``scan_in[4]`` to its first flop, then missed the
  320 ps slew limit at SS (338 ps, run 34).

In run 34 the base carries 46 hold cells on input paths and 326 in all,
against 2,176 and 2,484 in release 1.3. Counting the 793 delay buffers at
the ports, 839 cells serve input hold. The layout of the capture mend (run
40) has 822 delay buffers at the ports and 23 hold cells on input paths,
845 in all, and 788 hold cells in all, 326 of them between registers.

Two other means were weighed and dropped:

- An earlier branch of the tree for the fill and predictor clock gates.
  Within the port skew rule (55.6 ps at SS) it could take 20 to 30 ps off
  their need, but the same registers launch paths with little hold slack:
  from the predictor slots 2,160 ends under 20 ps at FF, from the fill
  micro-op registers 237 under 30 ps (run 33). The need would move
  downstream onto more ends than it leaves.
- Placing the input registers farther from their ports. The wires of these
  paths give about 1 ps at FF, so tens of picoseconds would need hundreds of
  microns of wire, taken from the paths into the logic behind the registers.

Floorplan
---------

Data flows from north to south: decode's lines enter on the north edge and
rename's leave on the south edge. The fill port register and fill alignment
take the north band, replay alignment, the output queue and the replay port
registers the south band, and the ten macros sit between them in two rows of
five. One row of ten macros with its channels would not fit the width.

The outline is sized from synthesis: the cell area with scan flops in place
of the plain flops, plus the macro area, over the starting utilization of
48%, in a rectangle of 1.6 to 1. With the frozen RTL that is 8,464.3 um2 of
cells and 2,340.8 um2 of macros, a core of 22,510 um2, so 189.81 by 118.80 um
after snapping to sites and rows, and a die of 194.13 by 123.12 um with a
margin of eight rows. This outline is frozen with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - macro
     - column (west to east)
     - orientation
     - pins face
   * - bank 0 and bank 4
     - 1
     - mirrored
     - east, the channel shared with banks 1 and 5
   * - bank 1 and bank 5
     - 2
     - as drawn
     - west, the same channel
   * - PC and resolution
     - 3 (centre)
     - as drawn
     - west
   * - bank 2 and bank 6
     - 4
     - mirrored
     - east, the channel shared with banks 3 and 7
   * - bank 3 and bank 7
     - 5
     - as drawn
     - west, the same channel

.. figure:: floorplan.png

   The routed layout of run 07 with its wires hidden: the two rows of five
   macros with their keep-outs, the M7 stripes kept for the core's buses, and
   the rows filled with cells.

Each macro has its 208 signal pins on one side edge on M4, so the pairs are
mirrored to face a shared vertical channel, and the channels line up through
both rows. Channels are about 29 um wide, against the 14 um of rows that a
channel needs to get tap cells, and each macro has a 2 um keep-out. The
line-store macros form the centre column, so the read address of the
replay pointer reaches all ten macros within about 100 um from the middle of
the block. The units have no regions: the timing-driven placer puts each by
its nets, between the pins of its interface (the predictor and resolution
pins on the west, the register port and scan on the east) and the macros.

Signals use M1 to M7. One track in three of M7, in north-south stripes spread
evenly over the block, is blocked for the core's redirect and L2 request
buses. The power grid has M1 rails, M5 and M6 straps, M5 straps over the
macros onto their M4 supply pins, and M8 and M9 straps, and the block's supply
pins are its M9 straps. Static IR drop is at most 3% per rail, with 1.2 mW per
macro, and SLVT is at most 35% of the cells.

Power
-----

Power is read at TT on the bench's workload test, with the activity of the
sign-off's own gate-level run, and split by cell group with
``make power-groups``. The macros' own tables give three quarters of the
table's total, and the sign-off's ``power_mw`` adds their stated 1.2 mW
each on top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group, mW
     - release 1.3 (run 31)
     - runs 34 and 36
     - change
   * - clock network
     - 4.107
     - 4.108
     - +0.001
   * - clock gates
     - 0.300
     - 0.299
     - -0.001
   * - registers
     - 7.662
     - 7.683
     - +0.021
   * - macros (tables)
     - 49.817
     - 49.818
     - +0.001
   * - hold cells
     - 0.777
     - 0.009
     - -0.768
   * - combinational
     - 3.117
     - 3.046
     - -0.071
   * - total of the table
     - 65.780
     - 64.962
     - -0.818
   * - sign-off's ``power_mw``
     - 77.780
     - 76.962
     - -0.818

The hold cells were the one group that the layout could take out without
touching the function or the margins, and their saving is most of the
total. The input data that toggled them now toggles the delay buffers at
the ports, which count as combinational cells.

The layout of the capture mend (run 41) reads, in the same order: clock
network 3.927 mW, clock gates 0.319, registers 7.736, macros 49.817, hold
cells 0.048, combinational 3.055, table 64.903 and ``power_mw`` 76.903 mW.

Two more means were weighed and left:

- A higher threshold flavour for cells with slack. The kit here has RVT
  Liberty at SS, TT and FF and its LEF and GDS, and its TT tables give RVT
  about a tenth of LVT's leakage. But the standard cells leak 0.100 mW at
  TT, and swapping every LVT cell would save at most 0.074 mW, 0.1% of the
  block's power (run 33), while each swapped cell slows by about a quarter
  at SS (a BUFx2 into 2.88 fF: 24.8 ps in LVT, 31.6 ps in RVT). We keep LVT
  and SLVT.
- A lighter clock tree. The tree's 700 cells take 1.50 mW of internal power,
  and 2.61 mW is the switching of the clock nets, whose load is mostly the
  13,784 register clock pins. Fewer, larger leaf clusters would cut cells
  but not that load, and the 40 ps skew limit and the 60 ps clock slew
  limit at TT bound them. Not tried.

ECO revision
------------

The ECO revision changes the branch check of the exit term. A replayed line
whose check finds disagreements only in lanes with a weak counter (01 or 10)
in the paired entry is sent as it was captured, and replay goes on past it.
This applies to a line without the end, call and return marks, and to an end
line whose paired entry has no backward branch, where the level goes back to
its start line and the capture followed the loop branch taken. A strong
counter (00 or 11) in any disagreeing lane ends replay as in the base. The
change awaits the performance team's approval against customer traces, so
both revisions are delivered. The ECO sends lines that the base does not, and
its replay traces equal the first release's only up to the first weak
continuation of a test. From there on the ECO's reference model checks them.

Release 1.2 gives this revision. Release 1.1's ECO revision ended replay at
every end line with a weak disagreement. Its rules are those of this section
without the subsection "Weak continuation at end lines", with such an end
line found at issue as a call line is.

Weak continuation
~~~~~~~~~~~~~~~~~

Let L be a replayed line issued in c2 with its paired entry E. L is a weak
continuation when its branch check finds at least one disagreeing lane, all
disagreeing lanes have a weak counter in E, L has neither the call nor the
return mark, an end line also meets the conditions of the next subsection,
and none of the ends in "Ends that stay" applies. All lanes of L's checked
mask take part, with E's counter as the port gives it. That includes lanes
past the end of E's segment. When E predicts taken a forward branch that L
recorded not taken, E's segment ends at that lane, and the later checked
lanes of L are compared with the counters that E gives for them. A line with
both weak and strong disagreements always has one of them in such a lane,
since a disagreeing branch that L recorded taken is L's last lane.

For a weak continuation:

* L is sent with its micro-ops as they are held, so bit 63 of each forward
  branch is its recorded direction. Bit 63 of an end line's loop branch is 1,
  replay's direction, as at any replayed end line.
* The line after L is chosen by the line order, as if the check had passed.
  At the first line of an inner loop the level is pushed as usual, and at an
  end line the level goes back to its start line and counts the iteration.
* In c4, ``pred_redirect`` is 1 for one cycle with ``pred_hold`` kept at 1.
  ``pred_redirect_pc`` is L's successor PC from its resolution word, the PC
  of the segment that followed L at capture. Unless L is the last held line,
  this is also the PC of the next line in line order. At an end line it is
  the start PC.
* The redirect empties the predictor queue at the edge that ends c4, so the
  entries behind E are dropped, including one taken at that edge. The
  pointer issues nothing from c3 until the cycle after the first entry taken
  after that edge. That entry pairs with the next line, which goes through
  both checks as usual and is issued in c6 at the earliest.
* The PC check of L in c3 still applies. If it fails, L is not sent and
  replay ends as in the base, with the redirect in c4 going to E's PC with
  ``pred_hold`` 0.
* E trains nothing. Its segment left L's path at the first disagreeing lane,
  and its backward branch, if it has one, lies on a path that the core does
  not take.
* ``WEAK_EXITS`` counts L at the edge that ends c3, where L's PC check has
  passed. ``EXITS`` does not count it. ``REDIRECTS`` counts the pulse, and
  ``REPLAY_LINES`` and ``REPLAY_UOPS`` count L one edge after its transfer.

This is the mechanism of a path difference, with its redirect, its queue
clear and its wait for the first new entry. The front end restarts at
``pred_redirect_pc`` with its state from before E, its return stack
included. Between E's PC and L's successor PC, L's path holds only forward
branches, a loop branch whose direction the block gives at rename, and a
final jump, since L has no call or return. That state is therefore right for
the new path. A final indirect jump, which only a body line with the
last-held mark can end with (a leaf region never does), is redirected to the
target seen at capture. If the jump now goes elsewhere,
the core's check of the jump finds it, where the base would have ended
replay at the next line's PC check.

A weak continuation at a line with the last-held mark is sent, and replay
hands back after it. The one redirect in c4 goes to L's successor PC with
``pred_hold`` 0. ``EXITS`` does not count it, as at any hand-back, and
``WEAK_EXITS`` does. No end line carries the last-held mark, because the
segment after a written end line completes the capture (action E) or ends
it (action G) before a lack of free lines is looked at.

Weak continuation at end lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forward branches of an end line were all recorded not taken, since a
taken one would have ended the segment. A weak disagreement there means that
E predicts that branch taken, so E's segment ends at it and E has no backward
branch (``pred_bwd_valid`` 0). E then gives neither the loop branch's
direction nor its target or fall-through PC. Two things are known without E.

* Rule 4 of the line order decides the loop branch without E at a confident
  level. The level goes back to its start line unless its last-iteration
  flag is set. A level that is not confident follows E's ``pred_bwd_taken``,
  and an entry without a backward branch counts as not taken there, so such
  a level exits.
* The end line's successor word holds the PC of the segment that followed
  the line at capture. Capture records the direction that it followed at the
  loop branch (the entry's ``pred_bwd_taken``) in bit 56 of the line's PC
  word, which the base leaves 0. When that direction was taken (action E,
  first row), the next segment had the start PC. Only the capture that
  writes a line writes its PC word and successor word. A later capture that
  skips the loop as an inner loop writes no word of its lines and links only
  the end line's next-line pointer, so both words stay those of the loop's
  capture.

An end line L with weak disagreements only is therefore a weak continuation
when E has no backward branch, rule 4 takes the level back to its start line
(the level is confident and its last-iteration flag is clear), and the
capture followed the loop branch taken. The level is the top level, or, for
a one-line inner loop whose line is pushed in the cycle of its issue, the
level built from L's trip copy. The rules of the previous subsection apply,
and the front end restarts at the start PC.

The block issues such an end line in c2 as a continuation and decides in c3
whether it goes on. An end line that does not go on ends replay in c3 as a
line whose PC check fails (see Implementation).

The loop's detector entry misses each continued iteration, since E trains
nothing and only E's backward branch gives the loop branch's PC, which a
detector lookup needs. Its taken-in-a-row count thus falls behind the loop's
real count by one for each continued iteration of the run. That matters only
when replay ends inside the run and the loop is hit again. The hit loads the
count into the nest level, so a confident level then sets its
last-iteration flag late by the number of continued iterations, and replay
sends the loop branch taken at the real exit. Execute finds that
misprediction and ends replay, where the base would have exited on time. We
list this as a known weakness of the revision.

Cost
~~~~

A continuation leaves the pointer idle in c3, c4 and c5, and one more cycle
for each cycle that the front end takes beyond one to transfer its first
entry after the redirect. A loop of n lines with k continuations in each
iteration therefore replays at most n lines in n + 3k cycles. A loop of two
lines that continues once in each iteration gives 0.4 lines a cycle
(2.88 G micro-ops/s with full lines). A one-line loop that continues at its
end line in each iteration gives 0.25 lines a cycle, and a loop of four
lines 0.57. The base and release 1.1's revision end replay at such an end
line and restart fetch, so the continuation is no loss against them. With a
front end that takes one more cycle for its first entry after a redirect,
as the bench's does, the one-line loop and the loop of four lines give 1.6
and 4.0 micro-ops a cycle on full lines, where release 1.1's revision gives
0.399 and 0.992 (record of run 23).

The sustained workload's loop of full lines has no forward branch and so no
weak disagreement. It runs one line a cycle in both revisions (7.201
micro-ops per ns in the workload run of run 07).

Ends that stay
~~~~~~~~~~~~~~

Replay still ends before L in the cases below. L is not sent, and the
redirect in c4 goes to E's PC with ``pred_hold`` 0. The PC check and the
three end-line rows at the bottom are found in c3, and the other causes at
issue. One redirect serves all causes that hold, and each counter counts the
line where one of its causes holds, whatever the others.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - case at L
     - ``EXITS``
     - ``WEAK_EXITS``
   * - a disagreeing lane has a strong counter, whatever the other lanes hold
     - counted
     - not counted
   * - weak disagreements only, and L has the call or return mark
     - counted
     - not counted
   * - no disagreement, L has the end mark and E has no backward branch
     - counted
     - not counted
   * - the PC check fails in c3
     - counted
     - not counted
   * - L is the first line of an inner loop and the nest stack is full
     - counted only with a row above
     - not counted
   * - an ``INVAL`` write is waiting
     - counted only with a row above
     - not counted
   * - weak disagreements only, L has the end mark, and rule 4 takes the
       level out of the loop (the level is not confident, or its
       last-iteration flag is set in the exit iteration)
     - counted
     - not counted
   * - weak disagreements only, L has the end mark, and the capture followed
       the loop branch not taken
     - counted
     - not counted
   * - weak disagreements only, L has the end mark, and E has a backward
       branch, which the segment rules exclude
     - counted
     - not counted

The three end-line rows at the bottom apply only to an end line that was
issued as a continuation. An end line with weak disagreements only that
meets a full nest stack or a waiting ``INVAL`` write ends replay at issue
instead, and ``EXITS`` counts it only when its PC check fails. Where rows
of both kinds apply to one line, a row in which L is not sent wins over one
in which it is, so the first line of a one-line inner loop follows the
end-line rows. A line that an older line cancels counts in no register.

The call and return rows and the end-line rows with weak disagreements
deviate from the requirement that replay ends only when the counter is
strong, and are listed as deviations of the release. The reasons:

* End line at a level that is not confident. Rule 4 then follows E's
  ``pred_bwd_taken``, and E has no backward branch. Going on would need a
  direction that no predictor gave.
* End line in the exit iteration. The successor word holds the start PC,
  not the PC after the loop, and E gives neither. Reading the right PC from
  the PC macro would need a second read after c2 and would put the redirect
  in c5, one cycle after all other redirects. The detector would also miss
  the not-taken outcome, since E trains nothing, so the loop's count would
  stay at its run's trip and the next run would hit and exit at once.
* End line after a capture that followed the loop branch not taken. The
  successor word holds the PC after the loop, not the start PC.
* End line whose E has a backward branch. Such an entry breaks the segment
  rules (:doc:`interface`, Stream rules), and we keep the base's end for it
  rather than decide the loop branch from an entry that the port rules
  exclude.
* Return line. L's successor word holds the return address of the call at
  which the leaf was captured, and a leaf can be shared by several call lines
  and bodies. The right PC, that of the line in the return register, is in
  the PC macro and is not read in time.
* Call line. The redirect would go to the callee's start, but E's segment
  ended before the call, and no port tells the front end the return address
  of a call that its predictor did not follow. The front end could then not
  predict the leaf's return.

Flushes, older lines and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A continuation uses only the base's redirect, and an end line that stays
ends in c3 as a line whose PC check fails. The base's rules therefore give
the outcomes below, which :doc:`interface` (ECO revision) also states as
port rules. A flush is a misprediction (``res_mispredict``) or an invalidate
transfer (``pred_inval_valid``).

* A flush at the edge that ends c2 discards L before it is read. No redirect
  follows, and nothing is counted.
* A flush at the edge that ends c3 discards L and its redirect. The counters
  still count L at that edge, ``WEAK_EXITS`` for a continuation and
  ``EXITS`` for an end line that stays.
* A flush at the edge that ends c4 meets the redirect, which is out with
  ``pred_hold`` 1. The core gives the misprediction priority, ``pred_hold``
  is 0 from c5, and L follows the rules of a line in flight at a flush.
* A line issued before L that is not sent cancels L, and only the older
  line's redirect is given. A line before L with a path difference or a
  continuation of its own keeps the pointer from issuing L until its redirect
  has emptied the queue. Two continuations in a row therefore give two pulses
  at least four cycles apart, and a strong disagreement in the line after a
  continuation gives its own redirect, to its entry's PC with ``pred_hold`` 0,
  in its own c4.
* The pointer issues no line behind an end line that it issues as a
  continuation, so no line is cancelled when that end line stays in c3.
* With ``replay_ready`` low, L is issued only into a free slot of the output
  queue, as any line is. The redirect goes out in c4 whether or not L has
  transferred, and L waits in the output queue.
* An ``INVAL`` register write ends replay at the first line issued from the
  second cycle after the cycle in which the core side makes the write. That
  cycle is not seen at the ports, so the order of the write and a weak line L
  is free. Either L is a weak continuation and the write ends replay at a
  later line, or L is not sent, as in the table above.

Implementation
~~~~~~~~~~~~~~

The base RTL stays frozen, and the RTL change is a patch on a copy. In the
base, ``vlb_exit_term`` ties ``keep_going`` to 0, so synthesis removed the
logic that it drives in ``vlb_replay_ptr`` (the successor redirect of
``keep_going_redirect``, its issue block and its queue clear), and the ECO
builds that logic again on the frozen placement. The base already has the
strength bits and a weak-only term, since ``WEAK_EXITS`` reads them. The
change adds no flop and leaves the read address and the next-line select
alone.

* ``vlb_exit_term``: ``exit`` is 1 when a disagreeing lane has a strong
  counter, and ``keep_going`` when a lane disagrees and ``exit`` is 0.
* ``vlb_capture`` and the top: bit 56 of the PC word that a capture writes
  is the direction that the capture followed at the loop branch. It is 1
  only at an end line whose loop branch was followed taken.
* ``vlb_replay_ptr`` at issue: ``entry_fail`` takes ``keep_going`` at a row
  with the call or return mark, and an end line without a backward branch in
  E fails there only without ``keep_going``. ``keep_going_redirect`` is
  ``keep_going`` without a failed check. It is written from the call and
  return marks, the ``INVAL`` force and the full nest stack rather than from
  ``check_fail``, which waits for the exit term's ``exit``. Its successor
  redirect takes priority over the alternate PC of the path difference that
  a continued loop-back also shows. An end line with weak disagreements only
  is thus issued as a continuation. The level steps, the successor redirect
  is set up, and the pointer issues nothing behind it. The flop that carried
  ``exit_weak`` to the read stage (``read_counts_weak``) takes
  ``keep_going_redirect``.
* Read stage: such an end line goes on when the entry had no backward
  branch, ``read_taken`` is 1 and bit 56 of its PC word is 1. Without a
  backward branch in the entry, ``read_taken`` is 1 only at a confident
  level with its last-iteration flag clear. Any other such line fails the PC
  check in c3 (``vlb_replay_align``). It is not sent, trains nothing, is
  counted in ``EXITS`` and not in ``WEAK_EXITS``, and its redirect goes to
  E's PC with ``pred_hold`` 0.
* ``ev_weak_exit`` keeps the base's form (``read_counts_weak`` with the PC
  check passed), so it counts continuations only, and the detector's
  ``train_valid`` also needs ``read_counts_weak`` at 0.

Deciding the end line in c3 from registered terms and the PC word keeps the
level's terms and the recorded direction off the base's paths from the exit
term into the nest stack and the pointer. The cost is that the nest stack
takes the step of an end line that stays in c2, as it does for a line whose
PC check fails, and is cleared at the end of replay, at the edge that ends
c4.

The netlist change is made as directed edits on the routed base. Each
changed function is rewritten at one base net:

* the issue check's pass net, which the stop, the pointer, the nest stack,
  the front end's block and the read stage's flops all read
* the entry's exit count
* the redirect kind bits
* the weak count
* the front end's block
* one gate of the PC compare
* the detector's training
* bit 56 of the PC macro's write data

The equivalence check proves the edited netlist equal to the resynthesized
RTL of the revision. The record of run 27 lists the edits.

What stays
~~~~~~~~~~

Everything else is as in the base: the ports, the register map, the counters
other than ``EXITS`` and ``WEAK_EXITS``, pass-through, detection and capture
(but for the entry of a continuation, which trains nothing, and bit 56 of an
end line's PC word), the line order, the PC check of lines other than a weak
end line, strong disagreements, the cycle of every redirect, flushes,
invalidates, resets and backpressure. The hit segment comes from decode and
is not checked in either revision. A replay without a weak continuation
gives the base's port trace cycle for cycle. Only a ``STATUS`` read can
differ, in the two cycles before a weak end line ends replay, where it can
show the nest depth after that line's step.

The counters differ even then. The base counts a line that is not sent
while its disagreeing counters are all weak and its PC check passes in both
``EXITS`` and ``WEAK_EXITS``. The ECO revision counts such a line at a call,
return or end line in ``EXITS`` only. Behind a full nest stack or a waiting
``INVAL`` write it counts such a line in neither, except a call or return
line, which ``EXITS`` counts. The base's ``WEAK_EXITS`` is therefore at
least the number of continuations that the ECO would make at the same lines.
A count without that bias comes from the ECO revision's own ``WEAK_EXITS``.

Capture-leak revision
---------------------

Release 1.3 delivers a second ECO revision, ``vettore_lb_eco2``, made on the
routed database of release 1.2's ECO revision. It keeps every rule of that
revision and changes one rule of capture: the end of a capture in the cycle
in which its armed detector entry is replaced.

The armed entry is the detector's record of the loop that capture is taking.
When a taken backward branch misses a full detector and the detector picks
that entry as its victim, the loop can no longer be held. A replacement
earlier in FILL aborts the capture a cycle later (G). A replacement in the
cycle in which capture ends with E or F comes too late for that. The base
and release 1.2 then hold nothing, but the lines written and the
call-tracker entries made by the capture stay allocated until the next
array clear, invalidate or reset. A call to a function that is not a leaf,
whose loop branch misses a full detector, loses two lines of 64 this way
in the probe of the capture leak.

In this revision such a capture frees its lines and its call-tracker
entries in that cycle, as at G. Nothing else of the cycle changes. The body
is not held, the trip predictor learns nothing and ``CAPTURES`` does not
count it. The last line's successor word and a last-held mark are still
written, into lines that are now free. ``STATUS`` shows the free lines of
before the capture from the next cycle on.

Five ends can meet the replacement: F at a callee that is not a leaf, F
after a return or an indirect jump, F with no free line, and E with the
loop branch not taken. All five leak in the base and in release 1.2, and
none does here (``make probe-capture-leak`` with ``REVISION`` set to each
revision). E with the loop branch taken cannot meet it, since its last
segment has the start PC. A start segment has no backward branch but the
loop branch (else capture would not have started), and that branch finds
the armed entry, so it replaces nothing.

We weighed three rules.

* Abort the capture at once in that cycle. The replacement comes from the
  detector's lookup late in the cycle, and it would then gate every write
  and decision of the FILL step. On the routed start this missed setup at
  the slow corner by 330.3 ps, and the stage's repair gained nothing (run
  30).
* Never take the armed entry as the victim, so that the capture completes
  and holds the loop. That changes the detector's replacement for as long
  as capture is armed, which ends only at a start, a hit or a disarm, in
  every workload, and it keeps this loop at the cost of the loop that
  missed. It puts the change into the victim choice of all sixteen
  entries, which we did not time.
* Free the lines. The replacement then reaches only the line counts and the
  tracker's drop, with 47.7 ps of slack at the slow corner before routing
  (run 30), through two cells.

We chose the last. Under it the loop's entry is lost, as under the first,
so the loop is detected again and captured at a later arming. No line is
lost under any of the three.

Implementation
~~~~~~~~~~~~~~

* ``vlb_capture``: ``release_lines`` is ``abort``, or ``capture_ends`` with
  ``armed_replaced``. It takes the place of ``abort`` where the line counts
  return to their start values and as the call tracker's ``drop_valid``.
  ``abort`` itself and every other use of it stay as they were.
* The netlist change is two cells at the start nets of ``capture_ends``,
  ``armed_replaced`` and ``abort``: an AO21 gives ``release_lines`` to the
  drop of the sixteen tracker entries, and an AOI21 its complement where the
  line counts read "no abort". Eighteen pins move to them, and no flop is
  added. The equivalence check proves the edited netlist equal to the
  resynthesized RTL of the revision. The record of run 30 lists the edits.
