Runs
====

One row a run that decided something. Slacks are at the slow corner (setup)
and the fast corner (hold), in ps; "ideal" marks slack before the clock tree.
Cells are standard cells without taps; area is the design area with the macros. The
record of each run is in this folder under the run's number.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 11 8 9 9 9 12 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area um2
   * - 01
     - 70187b4
     - placement
     - +43.0 ideal
     - 0
     - not run
     - not run
     - not run
     - 54,434
     - not recorded
   * - 02
     - 1ee34e8
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 54,239 / 47,818
     - 10,571 / 9,715
   * - 03
     - 1ee34e8
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 04
     - 9b96e84
     - bench, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 05
     - 39c8838
     - GDS, partial sign-off
     - +54.5 (sign-off +64.1)
     - 0
     - +3.5
     - 0
     - 0 (router)
     - 61,067
     - 12,218
   * - 06
     - 7d916af
     - whole sign-off (FAIL)
     - +64.1
     - 0
     - +3.5
     - 0
     - 391 (3 rules)
     - 61,067
     - 12,087
   * - 07
     - a72d8df
     - whole sign-off (PASS)
     - +48.8
     - 0
     - +0.4
     - 0
     - 0
     - 60,622
     - 12,027
   * - 08
     - 7284cb3
     - timing, run 07 layout
     - +48.8
     - 0
     - +0.4
     - 0
     - not run
     - 60,622
     - 12,027
   * - 09
     - 44d9600
     - timing, electrical
     - +48.8
     - 0
     - +4.8
     - 0
     - not run
     - 60,630
     - not recorded
   * - 10
     - e848cf1
     - timing, electrical
     - +55.2
     - 0
     - +5.0
     - 0
     - not run
     - 58,539
     - not recorded
   * - 11
     - 88e99d9
     - timing, electrical
     - +49.2
     - 0
     - +5.1
     - 0
     - not run
     - 56,333
     - 11,845
   * - 12
     - 39cedaa
     - replay traces, both revisions
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 13
     - 9de4e96
     - bench, mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 14
     - b830a4d
     - whole sign-off, clean checkout (PASS)
     - +49.2
     - 0
     - +5.1
     - 0
     - 0
     - 56,333
     - 11,845
   * - 15
     - d61e717
     - ECO stage and whole sign-off (PASS)
     - +30.2
     - 0
     - +2.0
     - 0
     - 0
     - 56,351
     - not recorded
   * - 16
     - 93d16f2
     - make signoff, both revisions, clean checkout (PASS, PASS)
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 17
     - 8bd24ca
     - release runs, both revisions (PASS, PASS)
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 18
     - b214561
     - other draws of mutants and DRC; bench review
     - not run
     - not run
     - not run
     - not run
     - 0 (10 more draws)
     - not run
     - not run
   * - 19
     - 987df01
     - release runs with the bench of run 18 (PASS, PASS)
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 20
     - 36c67ec
     - bench: lanes outside replay_mask; mutants 29 of 30, 20 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 21
     - 90c666b
     - make signoff, both revisions (PASS, PASS); layouts equal to run 16
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 22
     - 11b73c1
     - release runs, both revisions (PASS, PASS); release 1.1
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 23
     - 9c1ea88
     - ECO second attempt, functional ECO stage before routing (fails setup)
     - ECO -197.8 (estimated wires)
     - not recorded
     - not run
     - not run
     - not run
     - ECO +139 added, -20 removed
     - not recorded
   * - 24
     - 9c1ea88
     - make signoff, both revisions (PASS, PASS); figures equal to run 21
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 25
     - de179ea
     - release runs, both revisions (PASS, PASS); release 1.1.1
     - +49.2, ECO +30.2
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,352
     - 11,845, ECO 11,847
   * - 26
     - 76b6092
     - ECO second attempt, six more RTL forms, functional ECO stage before routing (none closes)
     - ECO -121.6 at best (estimated wires)
     - not recorded
     - not run
     - not run
     - not run
     - ECO +102 added, -24 removed at best
     - not recorded
   * - 27
     - 4ba7214
     - ECO third attempt: directed netlist edits of the read-stage form, ECO stage, routed trial of the revision's sign-off (all checks but the record)
     - ECO +12.1 before routing (estimated wires), +35.3 signed
     - 0
     - ECO +5.1
     - 0
     - 0
     - ECO 56,359 (+29 added, -3 removed, 22 resized)
     - ECO 11,849
   * - 28
     - c3abe49
     - make signoff from a clean checkout, both revisions (PASS, PASS), release 1.2's ECO revision
     - +49.2, ECO +35.3
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,359
     - 11,845, ECO 11,849
   * - 29
     - 50087b8
     - release runs, both revisions (PASS, PASS); release 1.2
     - +49.2, ECO +35.3
     - 0
     - +5.1, ECO +5.1
     - 0
     - 0
     - 56,333, ECO 56,359
     - 11,845, ECO 11,849
   * - 30
     - f79bd2f
     - capture-leak revision: rule, query, netlist edits, judgement before routing (two forms), routed trial
     - ECO2 +12.1 before routing (estimated wires), -330.3 for the dropped form
     - 0
     - ECO2 +5.1
     - 0
     - 0
     - ECO2 56,361 (+2 added)
     - ECO2 11,849
   * - 31
     - f79bd2f
     - make signoff from a clean checkout, base and capture-leak revision (PASS, PASS), release 1.2's ECO revision rebuilt equal
     - +49.2, ECO2 +35.3
     - 0
     - +5.1, ECO2 +5.1
     - 0
     - 0
     - 56,333, ECO2 56,361
     - 11,845, ECO2 11,849
   * - 32
     - b859c14
     - release runs, base and capture-leak revision (PASS, PASS); release 1.3
     - +49.2, ECO2 +35.3
     - 0
     - +5.1, ECO2 +5.1
     - 0
     - 0
     - 56,333, ECO2 56,361
     - 11,845, ECO2 11,849
   * - 33
     - b859c14
     - measurement on release 1.3's routed base: hold need of each input port group at FF and SS, power by cell group
     - +49.2
     - 0
     - +5.1
     - 0
     - 0
     - 56,333 (2,484 hold buffers, 2,176 on inputs)
     - 11,845
   * - 34
     - 1a2ab26
     - routed base with the delay buffers at the input ports and in the hold repair, the flow's timing in every mode and corner, both ECO revisions' patches proved and judged before routing
     - +73.3
     - 0
     - +5.1
     - 0
     - 0
     - 54,121 (326 hold buffers, 46 on inputs)
     - 11,699
   * - 35
     - 1a2ab26
     - make signoff from a clean checkout: base and capture-leak revision (PASS, PASS); the revision's hold at FF +4.7 ps, under the block's +5 ps
     - +73.3, ECO2 +47.8
     - 0
     - +5.1, ECO2 +4.7
     - 0
     - 0
     - 54,121, ECO2 54,149
     - 11,699
   * - 36
     - c6f4572
     - make signoff from a clean checkout, base and capture-leak revision (PASS, PASS), ECO hold stages at 6 ps
     - +73.3, ECO2 +47.8
     - 0
     - +5.1, ECO2 +5.5
     - 0
     - 0
     - 54,121, ECO2 54,193
     - 11,699
   * - 37
     - c6f4572
     - release runs, base and capture-leak revision (PASS, PASS); release 2.0
     - +73.3, ECO2 +47.8
     - 0
     - +5.1, ECO2 +5.5
     - 0
     - 0
     - 54,121, ECO2 54,193
     - 11,699
   * - 38
     - 95f32c3
     - capture mend laid out (working build), both ECO revisions' edits carried and proved
     - +21.5
     - 0
     - +5.2
     - 0
     - 0
     - 54,866
     - 11,766
   * - 39
     - 95f32c3
     - make signoff, stopped at the views' timing check (replay input hold 8.5 ps apart, root buffer 65 um from the pin)
     - +21.5
     - 0
     - +5.2
     - 0
     - 0
     - 54,866
     - 11,766
   * - 40
     - b1347d9
     - root buffers at the clock pins (working build), ECO edits carried again
     - +45.7
     - 0
     - +0.5
     - 0
     - 0
     - 54,876
     - 11,775
   * - 41
     - b1347d9
     - make signoff, base and capture-leak revision (PASS, PASS; views' timing check missed on both)
     - +45.7, ECO2 +37.5
     - 0
     - +0.5, ECO2 +2.2
     - 0
     - 0
     - 54,876, ECO2 54,954
     - 11,775, ECO2 11,782
   * - 42
     - cecdfcb
     - release runs, base and capture-leak revision (PASS, PASS); release 2.1
     - +45.7, ECO2 +37.5
     - 0
     - +0.5, ECO2 +2.2
     - 0
     - 0
     - 54,876, ECO2 54,954
     - 11,775, ECO2 11,782
   * - 43
     - 396d24d
     - make signoff, base and capture-leak revision (PASS, PASS; every own check passed, the views' timing check among them)
     - +45.7, ECO2 +37.5
     - 0
     - +0.5, ECO2 +2.2
     - 0
     - 0
     - 54,876, ECO2 54,954
     - 11,775, ECO2 11,782
   * - 44
     - 396d24d
     - release runs, base and capture-leak revision (PASS, PASS); release 2.1.1
     - +45.7, ECO2 +37.5
     - 0
     - +0.5, ECO2 +2.2
     - 0
     - 0
     - 54,876, ECO2 54,954
     - 11,775, ECO2 11,782
