Vettore-LB interface
====================

The block has two clocks, five valid/ready interfaces, one request/acknowledge
register port and the scan ports. Every interface but the register port and
scan is synchronous to ``core_clk``. Inputs are sampled at the rising edge. A
transfer takes place at a rising edge where both valid and ready are 1.
Every output comes straight from a flop, except that the handshake outputs
are also forced to 0 by the synchronized reset (see Resets).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``core_rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous to any clock
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 10 ns, asynchronous to core_clk
   * - ``cfg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous to any clock
   * - ``fill_valid``
     - in
     - 1
     - a segment from decode is offered
   * - ``fill_ready``
     - out
     - 1
     - the block takes the segment
   * - ``fill_mask``
     - in
     - 8
     - valid lanes; never 0
   * - ``fill_uop``
     - in
     - 512
     - micro-op of lane l in bits ``64*l+63:64*l``
   * - ``fill_pc``
     - in
     - 48
     - segment PC
   * - ``fill_kind``
     - in
     - 24
     - branch kind of lane l in bits ``3*l+2:3*l`` (table below)
   * - ``replay_valid``
     - out
     - 1
     - a line is offered to rename
   * - ``replay_ready``
     - in
     - 1
     - rename takes the line
   * - ``replay_mask``
     - out
     - 8
     - valid lanes of the line
   * - ``replay_uop``
     - out
     - 512
     - micro-ops, in the lanes that decode gave them; a lane outside
       ``replay_mask`` carries no defined value, and rename ignores it
   * - ``pred_valid``
     - in
     - 1
     - a predictor entry is offered
   * - ``pred_ready``
     - out
     - 1
     - the block takes the entry
   * - ``pred_pc``
     - in
     - 48
     - PC of the segment that the entry describes
   * - ``pred_bwd_valid``
     - in
     - 1
     - the segment ends with a backward conditional branch
   * - ``pred_bwd_taken``
     - in
     - 1
     - its predicted direction
   * - ``pred_bwd_pc``
     - in
     - 48
     - its PC
   * - ``pred_target``
     - in
     - 48
     - its target PC
   * - ``pred_bwd_next_pc``
     - in
     - 48
     - its fall-through PC
   * - ``pred_ctr``
     - in
     - 16
     - two-bit counter of the conditional branch in lane l, bits ``2*l+1:2*l``
   * - ``pred_hold``
     - out
     - 1
     - fetch must not fetch; the predictor keeps running
   * - ``pred_redirect``
     - out
     - 1
     - one-cycle flush and restart of the front end at ``pred_redirect_pc``
   * - ``pred_redirect_pc``
     - out
     - 48
     - restart PC, valid with ``pred_redirect``
   * - ``pred_inval_valid``
     - in
     - 1
     - the core changes code or address space; held bodies must go
   * - ``pred_inval_ready``
     - out
     - 1
     - the block takes the invalidate
   * - ``res_valid``
     - in
     - 1
     - a conditional branch is resolved
   * - ``res_ready``
     - out
     - 1
     - the block takes the resolution
   * - ``res_pc``
     - in
     - 48
     - branch PC
   * - ``res_taken``
     - in
     - 1
     - resolved direction
   * - ``res_mispredict``
     - in
     - 1
     - the branch was mispredicted; the core flushes its front end and rename
   * - ``cfg_req``
     - in
     - 1
     - register request (four-phase), on cfg_clk
   * - ``cfg_we``
     - in
     - 1
     - write when 1, read when 0
   * - ``cfg_addr``
     - in
     - 8
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, on cfg_clk
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode: resets come straight from their pins
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs (0 in the RTL; the chains are stitched in the layout)

Branch kinds
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - code
     - kind
   * - 0
     - no branch
   * - 1
     - forward conditional branch
   * - 2
     - backward conditional branch
   * - 3
     - direct call
   * - 4
     - return
   * - 5
     - direct jump
   * - 6
     - indirect jump or indirect call
   * - 7
     - reserved, taken as 6

Stream rules
------------

The front end keeps these rules, and the testbench checks them on its own
stimulus.

* Decode gives segments in program order along the predicted path, and the
  predictor gives one entry per segment, in the same order, with
  ``pred_pc`` equal to the segment's ``fill_pc``.
* An entry is transferred at least one cycle before its segment.
* A backward conditional branch, a call, a return, a jump and a forward branch
  predicted taken are in the last valid lane of their segment. A segment ends
  after a backward conditional branch whatever its direction.
* For lanes that hold a conditional branch, bit 63 of the micro-op equals the
  high bit of the lane's counter in ``pred_ctr``.
* Resolutions arrive in program order, one for each conditional branch that
  retires.

Flushes and redirects
---------------------

``pred_redirect`` is asserted for one cycle. In that cycle the front end
discards every segment and predictor entry in flight, including any transfer
in the same cycle, and restarts both fetch and the predictor at
``pred_redirect_pc``. The block drops such a transfer too. From the next cycle
every transfer is on the new path. ``pred_hold`` in that cycle tells whether
fetch stays stopped (a path difference inside replay) or resumes (the end of
replay).

A resolution with ``res_mispredict`` that transfers at edge T flushes the
core's front end and rename at that edge. Fill and predictor transfers at edge
T are dropped by the block, and from edge T+1 every transfer is on the new
path. The block discards every segment, entry and line in flight, its output
queue included, ends capture (action G) and replay, and lowers ``pred_hold``.
No hit is taken at edge T. A capture that starts at edge T ends with G at the
next edge; if it started with fewer than eight free lines, the array clear
still takes place. A line offered at ``replay_*`` in the cycle after T
is still that of the old path, since the output is a register, and rename
drops a transfer at edge T+1 as part of its flush. From edge T+1
``replay_valid`` is 0 until a new line arrives. A misprediction in the same
cycle as ``pred_redirect`` takes priority in the core.

An invalidate transfer is made together with the core's own flush of its
front end and rename, and acts on the block exactly as a misprediction does.
It also clears every held body, every detector entry, the call tracker and the
trip predictor's first-line links (the trained trip counts are kept).
Line-control rows keep their contents, as at an array clear. ``pred_inval_ready`` is 1 whenever the core domain is out of reset.
``replay_valid`` falls without a transfer only after a misprediction or an
invalidate, or in reset.

Handshake rules
---------------

* ``fill_ready`` is 1 in replay, when segments are dropped. Outside replay it
  is 1 only when the predictor queue will hold the segment's entry and the
  output queue has room.
* ``pred_ready`` is 0 while the predictor queue holds eight entries.
* ``res_ready`` is 1 whenever the core domain is out of reset.
* ``replay_valid`` stays 1 until the transfer, but for the cases above, and
  ``replay_mask`` and ``replay_uop`` are stable while it waits.

Register port
-------------

The register port is a four-phase handshake on cfg_clk. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them
until ``cfg_ack`` rises. ``cfg_rdata`` is valid while ``cfg_ack`` is 1. The
requester then lowers ``cfg_req``, and the block lowers ``cfg_ack``. A new
request starts only after ``cfg_ack`` is 0. Each access is made once in
core_clk. The round trip takes about four cfg_clk cycles and a few core_clk
cycles of synchronization.

The port takes a request at the first cfg_clk edge that samples ``cfg_req``
at 1 once the previous acknowledge has fallen in its synchronizer, so a
request raised right after ``cfg_ack`` falls is taken one or more edges
later. The access is made at the third core_clk edge after the cfg_clk edge
that takes it, or at the fourth where the two edges fall within a flop's
setup time of each other. Resets below give the edges after a reset.

Registers
~~~~~~~~~

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0x564C4201
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: capture and hits allowed; a replay in progress
       runs to its end when cleared
   * - 0x02
     - ``STATUS``
     - RO
     - 0x00001000
     - bits 1:0 capture state (0 IDLE, 1 FILL, 2 ACTIVE), bits 4:2 nest depth,
       bits 12:6 free lines
   * - 0x03
     - ``INVAL``
     - WO
     - 0
     - writing bit 0 as 1 clears the held bodies as ``pred_inval_valid``
       does, but first ends replay with a redirect, since the core does not
       flush. Outside replay the write acts at the core_clk edge of its
       access. A segment transferred at that edge is not captured, armed or
       hit, and the tables are clear from the next edge
   * - 0x04
     - ``HITS``
     - RW
     - 0
     - hits (actions C and E)
   * - 0x05
     - ``REPLAY_LINES``
     - RW
     - 0
     - replayed lines transferred at ``replay_*``
   * - 0x06
     - ``REPLAY_UOPS``
     - RW
     - 0
     - micro-ops of those lines
   * - 0x07
     - ``CAPTURES``
     - RW
     - 0
     - captures that held a body (actions E and F)
   * - 0x08
     - ``EXITS``
     - RW
     - 0
     - replay ends by a failed branch or PC check, also where a full nest
       stack or an ``INVAL`` write ends replay at the same line (path
       differences and hand-backs are not counted)
   * - 0x09
     - ``REDIRECTS``
     - RW
     - 0
     - ``pred_redirect`` pulses
   * - 0x0A
     - ``WEAK_EXITS``
     - RW
     - 0
     - base revision: lines not sent while the branch check finds
       disagreeing lanes, all with weak counters (01 or 10), and the PC
       check passes, whatever else ends replay there. ECO revision: weak
       continuations, the lines sent past such a check (see ECO revision)

Each counter takes at most one update a cycle (``REPLAY_UOPS`` adds up to
eight) and wraps at 2^32. ``HITS`` and ``CAPTURES`` change at the edge that
ends c2 of the hit or ending segment, ``REPLAY_LINES`` and ``REPLAY_UOPS`` one
edge after the line's transfer, ``EXITS`` and ``WEAK_EXITS`` at the edge that
ends c3 of the line, and ``REDIRECTS`` at the edge that ends the pulse. A
write sets a counter, and an event in the cycle of the write is lost. A read
returns the count before the core_clk edge of its access.

Resets
------

Each reset pin goes through a two-flop synchronizer to the clock of its
domain, so reset is asserted and released at that clock's rising edges. "In
reset" below means the synchronized reset. In ``test_mode`` each reset comes
straight from its pin.

* While the core domain is in reset, ``fill_ready``, ``pred_ready``,
  ``res_ready``, ``pred_inval_ready``, ``replay_valid``, ``pred_hold`` and
  ``pred_redirect`` are 0, from the first cycle of reset. The core's front end
  and rename are reset with the block. A core reset discards
  every segment, entry and line held inside, including transfers taken before
  it, and every held body, detector entry, call-tracker entry and trip
  predictor entry. The registers return to their reset values.
* While the core domain is in reset, a register access waits, and it is made
  after reset ends. We count as edge 1 the first rising edge of core_clk at
  which ``res_ready`` is 1. This is the third edge after ``core_rst_n`` rises
  (the first in ``test_mode``), or the fourth where the pin changes within a
  flop's setup time of an edge. The core side makes no access before edge 32,
  so that an acknowledge from before the reset is seen to fall at cfg_clk. A
  request that waited through the reset is made at edge 32. A request that
  the register port takes later, at the first cfg_clk edge that samples
  ``cfg_req`` at 1, is made at the third core_clk edge after that cfg_clk
  edge or at edge 32, whichever comes later. A request raised in the first
  cycle after reset ends is therefore also made at edge 32.
* Where the core reset falls after the access is made and before the port
  has seen ``cfg_req`` low with the acknowledge high, the port's request stays
  up through the reset, and the core makes that access again at edge 32.
  With ``cfg_req`` still 1, ``cfg_ack`` falls and rises again with the data of
  the new access. With ``cfg_req`` at 0, ``cfg_ack`` stays 0, and the port
  takes the next request only after that access's acknowledge has fallen in
  its synchronizer. At the rated clocks it takes that request at most seven
  cfg_clk cycles after edge 32.
* After a core reset ``cfg_ack`` stays 0 until the access is made. It rises
  at the third rising edge of cfg_clk after the core_clk edge of the access,
  with the data of that access, or one cfg_clk cycle later where the two
  edges fall within a flop's setup time of each other.
* While the register port is in reset, ``cfg_ack`` is 0 and ``cfg_req`` is
  ignored. An access already passed to core_clk is completed there. Counting
  as edge 1 the first cfg_clk edge after the port leaves reset, the port
  takes a request from edge 3, once the acknowledge of any access passed to
  core_clk before the reset has fallen.
* Neither reset affects the other domain's state.

Collisions
----------

* A capture write and a replay read of one line never happen in one cycle
  (:doc:`spec`, micro-op array).
* A register write and a counter event in one cycle: the write wins.
* A resolution and a predictor entry of the same loop in one cycle: they train
  different tables (the trip predictor and the detector), so the order is free.
  A trip copy refreshed in the cycle of a nest push reaches the next push only.
* An ``INVAL`` write or an invalidate transfer in the same cycle as a capture,
  an arming or a hit: the invalidate wins, nothing captured in that cycle is
  held, and no capture is armed.
* A misprediction and a hit in one cycle: the misprediction wins, and no
  replay starts.
* Reset during a transfer: no transfer is taken in any cycle of reset.

ECO revision
------------

In the ECO revision (:doc:`spec`, ECO revision) replay goes on past a
replayed line whose branch check finds disagreements only in lanes with a
weak ``pred_ctr`` counter (01 or 10). This applies to a line without the
end, call and return marks, and to an end line whose paired entry has no
backward branch, where the level goes back to its start line and the capture
followed the loop branch taken. The ports, handshakes, registers and the
other rules of this document are those of the base, except the meaning of
``WEAK_EXITS`` and the cases of ``EXITS`` in the table below. Here, L is
such a line, E is the predictor entry that pairs with it, and c2 is the
cycle in which the block issues L, as in the pipeline of the specification.
Where nothing else ends replay at L, the ports show this:

* L is offered at ``replay_*`` as it was captured, in the lanes that decode
  gave it, so bit 63 of each forward branch is its recorded direction. Bit
  63 of an end line's loop branch is 1. With the output queue empty ahead of
  it, L is valid from c4.
* ``pred_redirect`` is 1 in c4 only, with ``pred_hold`` 1.
  ``pred_redirect_pc`` is L's successor PC, the PC of the segment that
  followed L at capture, which is also the PC of the next line in line
  order. After an end line it is the loop's start PC.
* The predictor entries after E, up to and including one transferred at the
  edge that ends c4, are dropped. The next replayed line pairs with the
  first entry transferred after that edge. It is issued at the earliest in
  the cycle after that transfer, so in c6 when the front end transfers the
  entry at the edge that ends c5. Fill transfers are taken and dropped, as
  in all of replay.
* ``WEAK_EXITS`` is incremented at the edge that ends c3, ``REDIRECTS`` at the
  pulse, and ``REPLAY_LINES`` and ``REPLAY_UOPS`` one edge after L's transfer. ``EXITS``
  does not count L.

A loop of n lines with k such lines in each iteration replays at most n lines
in n + 3k cycles, and takes k cycles more for each cycle that the front end
needs beyond one to transfer its first entry after a redirect.

Rules for the core
~~~~~~~~~~~~~~~~~~

* ``pred_ctr`` holds a counter for each lane of the fetch block whose
  micro-op is a conditional branch, also for lanes past the end of the
  entry's segment. The block compares all checked lanes of a replayed line
  with the field as given, in both revisions, and the outcome follows that
  value. A strong counter that disagrees there ends replay.
* At a redirect with ``pred_hold`` 1 the front end restarts at
  ``pred_redirect_pc`` with the state it had before E, its return stack
  included, as at a path difference. After an end line that goes on, that
  PC is the loop's start PC, and bit 63 of the loop branch in L gives the
  branch as taken.
* From the cycle after the redirect, transfers are on the new path (see
  Flushes and redirects). A predictor that transfers an entry of the old path
  later breaks this rule, and the entry fails the next line's PC check.
* An entry that predicts taken a forward branch of an end line has no
  backward branch under the stream rules. An entry that has one there breaks
  them, and the line ends replay (table below).

Outcomes at the line
~~~~~~~~~~~~~~~~~~~~

Each row is a line whose disagreeing lanes all have weak counters, unless the
case says otherwise. The redirect is the one pulse in c4. A line that is not
sent ends replay. Of the rows in which L is not sent, the PC check and the
three end-line rows at the bottom are found in c3, and the others at issue.

.. list-table::
   :header-rows: 1
   :widths: 36 9 20 9 13 13

   * - case
     - L sent
     - ``pred_redirect_pc``
     - ``pred_hold``
     - ``EXITS``
     - ``WEAK_EXITS``
   * - no mark, no other cause
     - yes
     - successor PC of L
     - 1
     - no
     - +1
   * - L has the last-held mark
     - yes
     - successor PC of L
     - 0
     - no
     - +1
   * - L is the first line of an inner loop
     - yes
     - successor PC of L
     - 1
     - no
     - +1
   * - L has the end mark, E has no backward branch, the level is confident
       with its last-iteration flag clear, and the capture followed the loop
       branch taken
     - yes
     - successor PC of L (the start PC)
     - 1
     - no
     - +1
   * - a disagreeing lane has a strong counter, also a lane past the end of
       E's segment
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - L has the call or return mark
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - no disagreement, L has the end mark and E has no backward branch
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - the PC check fails (E's ``pred_pc`` is not L's PC)
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - L is the first line of an inner loop and the nest stack is full
     - no
     - E's ``pred_pc``
     - 0
     - +1 only with a row above
     - no
   * - an ``INVAL`` write is waiting
     - no
     - E's ``pred_pc``
     - 0
     - +1 only with a row above
     - no
   * - L has the end mark, and the level is not confident or its
       last-iteration flag is set
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - L has the end mark, and the capture followed the loop branch not
       taken
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no
   * - L has the end mark and E has a backward branch
     - no
     - E's ``pred_pc``
     - 0
     - +1
     - no

``REDIRECTS`` counts each pulse in the table. A row in which L is not sent
wins over one in which it is. The last three rows apply only where no row
found at issue ends replay. An end line with weak disagreements only that
meets a full nest stack or a waiting ``INVAL`` write is therefore not
counted in ``EXITS`` unless its PC check fails.

At an end line of the last three rows, the nest depth in ``STATUS`` can show
the line's step in the two cycles before the end, as after a failed PC
check. The call, return and end-line rows in which L is not sent are a
deviation from the requirement that replay ends only on a strong counter
(:doc:`spec`, Ends that stay). Where the disagreeing branch was recorded
taken, E's segment runs past the end of L. The rows apply as they are, and
since E trains nothing, a backward branch of E beyond L leaves the detector
as it was.

Meeting other events
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - outcome
   * - misprediction or invalidate transfer at the edge that ends c2
     - L is not sent, no redirect follows, nothing is counted
   * - misprediction or invalidate transfer at the edge that ends c3
     - L is not sent and no redirect follows. At that edge ``WEAK_EXITS``
       counts L if it is a continuation, and ``EXITS`` counts it if it is
       an end line of the last three rows above
   * - misprediction or invalidate transfer at the edge that ends c4
     - ``pred_redirect`` is 1 in c4 with ``pred_hold`` 1, and the core gives
       the misprediction priority. ``pred_hold`` is 0 from c5, and L follows
       the rules of a line in flight at a flush
   * - a line issued before L is not sent
     - L is cancelled, and only the older line's redirect is given
   * - a line issued before L has a path difference or a continuation
     - L is issued only after that line's redirect has emptied the predictor
       queue, so two pulses are at least four cycles apart
   * - the line after L has a strong disagreement
     - that line is not sent, and its own redirect, to its entry's
       ``pred_pc`` with ``pred_hold`` 0, is in its own c4
   * - ``replay_ready`` is low
     - L is issued only into a free slot of the output queue. The redirect
       goes out in c4 whether or not L has transferred, and L waits
   * - fill or predictor transfer at the edge that ends c4
     - dropped, as at any redirect
   * - an ``INVAL`` register write during replay
     - the order is free. Either L is a continuation and a later line ends
       replay, or L is not sent (``INVAL`` row of the table above)

Capture-leak revision
---------------------

``vettore_lb_eco2`` (:doc:`spec`, Capture-leak revision) has every rule of
the ECO revision above, with one change where capture ends. Let S be the
segment whose transfer ends a capture with E or F, and let the predictor
entry paired with S allocate a detector entry over the one that armed the
capture. The ports and registers then show this.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - register or port
     - base and release 1.2
     - capture-leak revision
   * - ``STATUS`` free lines, from the cycle after S's c1
     - the free lines at the capture's start less the lines it wrote,
       until the next array clear, invalidate or reset
     - the free lines at the capture's start
   * - ``CAPTURES``
     - not counted
     - not counted
   * - the callee that the capture recorded in the call tracker
     - stays recorded, and a later capture links it
     - dropped, and a later capture writes it again

Where the replacement comes with an earlier segment of the capture, both
revisions abort it in the next cycle (G), as the base does. The five ends
that can meet the replacement are the callee that is not a leaf, F after a
return or an indirect jump, F with no free line, and E with the loop branch
not taken. E with the loop branch taken cannot: its ending segment has the
start PC, and a start segment carries no backward branch other than the
loop branch, which finds the armed entry.
