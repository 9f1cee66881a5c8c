Run 33: hold need of the input ports and power by group on release 1.3's base
==============================================================================

A measurement before any change to the base's layout. It reads release 1.3's
routed base (run 31's build, routed DEF sha1 c3f431c0, commit b859c14) with
two new scripts:

- ``scripts/input_hold.tcl`` (``make input-hold``) times every input port
  group in its mode against the capturing registers, one corner a session,
  on the final DEF and SPEF. For each path from a port it gives the capture
  clock against the launch, the capture register's midpoint arrival against
  the mean register arrival (the measure of the port skew rule), the arrival
  that the hold check requires, the path's delay without the hold cells (their
  arcs and the wires into them taken out) and the delay that is still needed.
- ``scripts/power_groups.py`` (``make power-groups``) splits the sign-off's
  table of instance power (``power/instances.tsv`` of its power check) by cell
  group, using the DEF that the sign-off read. The activity is the
  sign-off's own: its gate-level run of the bench's workload test
  (5,736.4 ns), at TT.

``make hold-classes`` on the same build repeats run 21's class counts:
2,484 hold buffers, 2,176 of them in the input class.

Input ports
-----------

Times in ps. Need is the largest shortfall of a path without hold cells;
port need is the worst need of each port, summed over the group. Hold cells
are those with a port of the group in their fan-in (they add up to the
input class of ``make hold-classes``).

.. code-block:: text

   group         ports  paths  midpoint-mean      required          delay-without      worst need  port need   hold cells
   FF, func
   fill            593   1606  -6.7/-1.4/8.3      -44.1/32.4/42.3   11.2/77.6/158.8    24.2        10220.6     1140 (BUFx2 589, BUFx4 551), 99.17 um2
   predictor       212   3736  -10.1/-2.8/11.4    -44.6/33.0/47.6   12.2/64.6/133.6    23.7         3620.4      974 (BUFx2 714, BUFx4 260), 78.59 um2
   resolution       51   1260  -6.7/-0.8/11.4     -44.6/30.7/47.8   23.4/99.4/138.0    11.7          203.5       54 (BUFx2 38, BUFx4 16), 4.40 um2
   replay_ready      1   2103  -6.2/-1.3/5.5      -40.6/36.3/41.3   35.9/99.4/126.5     2.5            2.5        2 (BUFx6f SLVT), 0.29 um2
   register         42    117  -1.0/0.2/1.6       17.2/18.6/20.3    24.6/57.9/97.2      0.0            0.0        0
   SS, func
   fill            593   1606  -9.0/-0.6/17.0     -81.7/47.4/66.5   23.1/142.8/302.9   26.8         9117.0
   predictor       212   3736  -16.5/-3.8/25.5    -86.0/47.0/78.7   23.4/113.5/248.7   26.5         3274.5
   resolution       51   1260  -10.4/1.3/25.5     -85.9/45.5/78.8   45.6/167.1/235.9    6.3           32.9
   replay_ready      1   2103  -9.6/-5.7/10.8     -77.8/46.1/56.9   61.5/167.1/221.0    0.0            0.0
   register         42    117  -0.7/0.1/1.2       8.0/18.9/23.7     48.4/100.3/173.5    0.0            0.0
   FF and SS, shift
   scan             16     16  -5.4/-1.0/3.6 FF   19.6/31.6/40.4    14.9/38.5/61.0     24.2 FF, 23.6 SS   75.9     6 (BUFx2 4, BUFx4 2), 0.50 um2

(min/mean/max where three figures are given.) The worst paths, at FF:

.. code-block:: text

   fill_uop[111] -> u_fill_align.uop[111]$_DFF_P_/D: capture 22.3, hold 6.6, required 36.9, delay 52.5 (12.7 without 3 hold cells), need 24.2
   pred_ctr[1] -> u_pred_queue.g_slot[7].entry[1]$_DFF_P_/D: capture 21.8, hold 6.9, required 36.7, delay 53.0 (13.1 without 3 hold cells), need 23.7
   res_pc[15] -> forget_pc[15]$_DFFE_PP_/D: capture 22.2, hold 5.4, required 35.6, delay 47.3 (23.9 without 2 hold cells), need 11.7

What sets the need: the fill port register and the predictor queue's slots
each sit behind a clock gate (one gate for the 620 fill registers, one for
each slot's 210), and their clock comes 20 to 22 ps after the launch at FF.
The launch is the input delay of 0 at the reference register, whose early
arrival is derated by 5%. With 5 to 7 ps of hold time and 8 ps of
uncertainty, a path needs about 36 ps and has 11 to 13, nearly all of it
the port buffer (a BUFx2, 12 to 15 ps). The slow corner needs as much
(27 ps), so the repair had to meet both. The repair placed its buffers at
each load: a predictor bit reaches its eight slots, so the 212 predictor
ports carry 974 buffers for a summed need of 3.6 ns, where one delay at the
port would serve all eight.

Downstream of the same registers, at FF with release 1.3's hold cells in
place (the minimum hold slack of the paths that they launch):

.. code-block:: text

   from u_fill_align.uop*   1536 ends, worst 13.2 ps, 40 under 20 ps, 237 under 30 ps
   from u_fill_align.pc*    3321 ends, worst 6.0 ps, 32 under 20 ps, 81 under 30 ps
   from u_pred_queue.*      5000 ends (the first 5000), worst 5.1 ps, 2160 under 20 ps, 3241 under 30 ps

Power
-----

At TT on the workload, in mW (``make power-groups`` on run 31's sign-off
table). The sign-off's ``power_mw`` of 77.78 mW adds the macros' stated
1.2 mW each (12.0 mW for the ten) to this table's 65.78 mW.

.. code-block:: text

   group              cells   internal  switching    leakage      total
   clock network        700     1.4963     2.6074     0.0031     4.1068
   clock gates          209     0.2010     0.0908     0.0083     0.3001
   registers          13784     7.1769     0.4439     0.0410     7.6618
   macros                10    48.4250     0.1032     1.2890    49.8172
   hold cells          2484     0.6012     0.1731     0.0026     0.7769
   combinational      39156     1.1050     1.9673     0.0449     3.1172
   total              56343    59.0055     5.3857     1.3889    65.7801

   Standard cell leakage by threshold flavour
     RVT         0 cells     0.0000 mW
     LVT     55553 cells     0.0828 mW
     SLVT      780 cells     0.0171 mW

Clock network cells are the buffers and inverters on clock nets; the
register group holds the flops. The macros' own table
gives most of the power, and the standard cells leak 0.100 mW. Swapping
every LVT cell for its RVT twin would save at most 0.074 mW at TT (the
kit's TT tables give RVT about a tenth of LVT's leakage, for example 0.102
for BUFx2 and 0.104 for SDFHx1), which is 0.1% of the block's power.

What follows
------------

The hold cells, 0.78 mW and 2,484 cells, are the one group that the
layout can take out without touching the function or the margins. Run 34
frees the kit's delay buffers for hold duty and gives a port that misses
hold a delay buffer as its own port buffer.

Not run
-------

No layout was built and no sign-off was run in this run; the sign-off
table is run 31's.
