Runs
====

Each run that decided something has a short record beside this table. Figures
that rest on the memories' typical-only views are estimates. Slack is at the
slow corner (SS, 0.63 V, 100 C) in ``func`` unless the record says otherwise.

Releases
--------

A release is named by the commit that its figures come from. To rebuild one,
clone the repository into the project's folder, check out that commit and run
``make signoff``; ``make build/flow/eco.v`` stops at the routed netlist.
Commits between a release's commit and the one that recorded its figures
change only documents, run records, pictures and ``signoff.csv``, except in
release 1.7, where they also add the order sweep ``advance_orders`` to the
testbench and the pool turns to the buffer model. Its release runs, on the
recording commit, reproduce the record's figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Figures from
     - Recorded in
     - Runs
     - Placed cells
   * - 1.0
     - c442b2e
     - 1465441
     - `release-1.0 <release-1.0.rst>`_
     - 60,789
   * - 1.1
     - 9c10839
     - 3910352
     - `release-1.1 <release-1.1.rst>`_
     - 52,137, and again in a rebuild of 9c10839 through the routed netlist
       (`release-1.1 <release-1.1.rst>`_, section Rebuild)
   * - 1.2
     - b4e36f0
     - b17402c
     - `release-1.2 <release-1.2.rst>`_
     - 55,850
   * - 1.3
     - 9c67654
     - c4ca980
     - `release-1.3 <release-1.3.rst>`_, `rehearsal-1 <rehearsal-1.rst>`_
     - 56,393, of them 578 spare cells
   * - 1.4, 900 MHz grade
     - 7bd4802
     - c332152
     - `release-1.4 <release-1.4.rst>`_, `link-hold-1 <link-hold-1.rst>`_
     - 56,400, of them 578 spare cells
   * - 1.4, 1.0 GHz grade (not signed off: the long link run, release-1.4)
     - 7bd4802
     - c332152
     - `release-1.4 <release-1.4.rst>`_, `grade-1 <grade-1.rst>`_, `grade-timing-1 <grade-timing-1.rst>`_
     - 56,540, of them 578 spare cells
   * - 1.5, 900 MHz grade (not signed off: placed cells)
     - 24121c0
     - a739c78
     - `release-1.5 <release-1.5.rst>`_, `link-round-trip-1 <link-round-trip-1.rst>`_
     - 56,934, of them 578 spare cells, over the goal of 56,578
   * - 1.5, 1.0 GHz grade (not signed off: placed cells and the long link run)
     - 24121c0
     - a739c78
     - `release-1.5 <release-1.5.rst>`_
     - 58,352, of them 578 spare cells, over the goal of 56,578
   * - 1.6, 900 MHz grade
     - f02fc16
     - db7788a
     - `release-1.6 <release-1.6.rst>`_, `peek-1 <peek-1.rst>`_, `cells-1 <cells-1.rst>`_
     - 56,180, of them 578 spare cells
   * - 1.6, 1.0 GHz grade
     - f02fc16
     - db7788a
     - `release-1.6 <release-1.6.rst>`_, `peek-1 <peek-1.rst>`_, `cells-1 <cells-1.rst>`_
     - 56,334, of them 578 spare cells
   * - 1.7, 900 MHz grade
     - e2ce2f3
     - 288e71a
     - `release-1.7 <release-1.7.rst>`_, `read-choice-1 <read-choice-1.rst>`_
     - 56,449, of them 578 spare cells
   * - 1.7, 1.0 GHz grade
     - e2ce2f3
     - 288e71a
     - `release-1.7 <release-1.7.rst>`_, `read-choice-1 <read-choice-1.rst>`_
     - 56,548, of them 578 spare cells
   * - 1.8, 900 MHz grade (record run only)
     - 25722d9
     - 7f666ad
     - `release-1.8 <release-1.8.rst>`_, `lookup-wait-1 <lookup-wait-1.rst>`_, `memory-hold-1 <memory-hold-1.rst>`_
     - 56,181, of them 578 spare cells
   * - 1.8, 1.0 GHz grade (record run only)
     - 25722d9
     - 7f666ad
     - `release-1.8 <release-1.8.rst>`_, `lookup-wait-1 <lookup-wait-1.rst>`_, `memory-hold-1 <memory-hold-1.rst>`_
     - 56,534, of them 578 spare cells

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `synthesis-trial <synthesis-trial.rst>`_
     - working tree of 23:20
     - synthesis, NUM_VCS 6, 7, 8
     - -39 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,954 at 8 VCs
     - 9,673 (4,192 macros)
   * - `placement-trial <placement-trial.rst>`_
     - 92b67de
     - detailed placement
     - +71.9
     - 0
     - not run
     - not run
     - not run
     - 45,277 placed
     - core 112.1 x 179.3 um, 54.1% after placement
   * - `bench-first <bench-first.rst>`_
     - 3ffb2d2
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `placement-2 <placement-trial.rst>`_
     - b6b689e
     - detailed placement (CI, clean checkout)
     - +65.4
     - 0
     - not run
     - not run
     - not run
     - 45,830 placed
     - 54.1% after placement
   * - `route-1 <route-1.rst>`_
     - 21b622b
     - routed, ECO (nothing to fix)
     - +30.4 (flow)
     - 0
     - +4.7 (flow)
     - 0
     - 0 router violations
     - 49,001
     - 7,389 standard cells + 4,213 macros
   * - `signoff-1 <signoff-1.rst>`_
     - f5ebf15
     - whole sign-off
     - +59.7
     - 0
     - +4.3
     - 0
     - 0
     - 49,001
     - core 20,217, die 21,498
   * - `crossings-1 <signoff-1.rst>`_
     - 21b622b
     - sign-off crossings alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `checks-1 <checks-1.rst>`_
     - 21b622b
     - the project's own checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 49,001
     - n/a
   * - `signoff-2 <signoff-2.rst>`_
     - 21b622b
     - whole sign-off, SIGNOFF PASS
     - +59.7
     - 0
     - +4.3
     - 0
     - 0
     - 49,001
     - core 20,217, die 21,498
   * - `gds-2 <signoff-2.rst>`_
     - 21b622b and the GDS merge without fences
     - DRC, LVS and rebuilt views on the new GDS, all pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 49,001
     - n/a
   * - `bench-cases <bench-cases.rst>`_
     - 767725d and f7ce80c
     - RTL testbench, six directed runs of the second review
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `route-2 <route-2.rst>`_
     - 2502b47
     - routed, ECO (nothing to fix), after one global route with overflow
     - +55.5 (flow)
     - 0
     - +2.1 (flow)
     - 0
     - 0 router violations
     - 51,252
     - 7,755 standard cells + 4,213 macros
   * - `signoff-3 <signoff-3.rst>`_
     - 2502b47
     - make signoff from a clean checkout, SIGNOFF PASS
     - +92.9
     - 0
     - +4.4
     - 0
     - 0
     - 51,252
     - core 20,217, die 21,498
   * - `route-3 <route-3.rst>`_
     - 4c495ab with ad15ca5
     - routed, partial sign-off (slack, electrical, power, IR)
     - +36.2 (flow)
     - 0
     - +1.4 (flow), -3.1 sign-off before the ECO margin
     - 0
     - 0 router violations
     - 59,415
     - 9,088 standard cells + 4,213 macros
   * - `release-1.0 <release-1.0.rst>`_
     - c442b2e
     - make signoff from a clean checkout, then sign-off with --record and with --release
     - +41.3
     - 0
     - +5.5
     - 0
     - 0
     - 60,789
     - core 20,217, die 21,498
   * - `checks-2 <checks-2.rst>`_
     - 6bacf10 and the checks' change, on a layout of the RTL before e6bea78
     - the clock and hold buffer checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 59,753
     - n/a
   * - `hold-1 <hold-1.rst>`_
     - 467b791 (trial G), trials A to F on working trees before it
     - ECO stage, seven trials from the tree stage on one placement
     - +28.5 (flow's own, trial G)
     - 0
     - +9.1 (flow's own, trial G)
     - 0
     - 0 router violations
     - 52,636 placed, 1,336 hold buffers (release 1.0 rebuilt: 60,789 and 9,467)
     - n/a
   * - `grid-1 <grid-1.rst>`_
     - 6856f73 and ec438b3
     - routed, ECO, sign-off power, ir, slack, routing and drc (drop 2.16% VDD, 2.08% VSS)
     - +71.2
     - 0
     - +6.7
     - 0
     - 0 router violations
     - 60,474
     - core 20,217, die 21,498
   * - `release-1.1 <release-1.1.rst>`_
     - 9c10839 (record), 3910352 (release)
     - sign-off, own checks and hand-off checks, twice from fresh clones
     - +67.2
     - 0
     - +8.5
     - 0
     - 0
     - 52,137 placed, 1,065 hold buffers
     - core 20,217, die 21,498
   * - `skipped-1 <skipped-1.rst>`_
     - 559734c (bench), trial on a working tree
     - bench: routing rate of bursts that overfill the route queue
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.4029 decisions a cycle on release 1.1's RTL (goal 0.5)
     - n/a
   * - `skipped-2 <skipped-2.rst>`_
     - 46d5a99 and b4e36f0, steps on working trees before them
     - bench steps, then synthesis to routed and ECO stage for each size step
     - +35.7 (flow's own, b4e36f0)
     - 0
     - +7.4 (flow's own)
     - 0 (2 tracks before the reserves changed)
     - 0 router violations
     - 55,850 placed (first form: 52,038 synthesized)
     - cell area 9,222
   * - `release-1.2 <release-1.2.rst>`_
     - b4e36f0 (record), b17402c (release)
     - sign-off, own checks and hand-off checks, twice from fresh clones
     - +59.9
     - 0
     - +8.0
     - 0
     - 0
     - 55,850 placed, 1,164 hold buffers
     - core 20,217, die 21,498
   * - `bench-self-1 <bench-self-1.rst>`_
     - 9501778 and 605f04f
     - sign-off bench: SELF written while skipped headers wait, adaptive on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes on release 1.2's RTL (at least 30 headers waiting, 224 packets checked)
     - n/a
   * - `spares-1 <spares-1.rst>`_
     - 7738546 and trials on working trees before it
     - spares stage trials, routed layout, whole sign-off (SIGNOFF PASS on 7738546)
     - +51.8
     - 0
     - +2.7
     - 0 (1 track in the dropped 36-cluster trial)
     - 0
     - 56,379 placed, 578 spares
     - core 20,217, die 21,498
   * - `release-1.3 <release-1.3.rst>`_
     - 9c67654 (record), c4ca980 (release)
     - sign-off, own checks and hand-off checks, twice from fresh clones; drc on four further seeds
     - +48.1
     - 0
     - +2.7
     - 0
     - 0
     - 56,393 placed (578 spares), 1,340 hold buffers
     - core 20,217, die 21,498
   * - `rehearsal-1 <rehearsal-1.rst>`_
     - 9c67654 (layout), 9799577 (stage), ``rehearsal/``
     - metal-only change on spares, sign-off --only frozen, rtl, equiv, lvs, drc, routing, slack, clocks, crossings, bench: all pass (PARTIAL)
     - +48.1
     - 0
     - +2.7
     - n/a
     - 0
     - 0 cells added, removed, resized or moved; 11 nets rerouted
     - n/a
   * - `grade-timing-1 <grade-timing-1.rst>`_
     - 9c67654 (layout), 095fb7c (timer)
     - release 1.3's routed netlist timed at 1.0 ns, the flow's SPEF
     - -85.6
     - -32,200
     - n/a
     - n/a
     - n/a
     - 1,232 failing endpoints
     - n/a
   * - `grade-1 <grade-1.rst>`_
     - working trees before 0099892 and 278c076, then 6db18cb
     - 1.0 GHz grade: trial to global route (1 track over), then routed; sign-off --only timing,layout
     - +34.5
     - 0
     - +5.4
     - 1, then 0
     - 0
     - 56,540 placed, 486 SLVT
     - core 20,217, die 21,498
   * - `link-hold-1 <link-hold-1.rst>`_
     - d789f26, 6db18cb
     - both grades routed, sign-off --only timing (and layout), flat interface timing
     - +52.5 and +34.5
     - 0
     - link +9.3 and +15.6
     - 0
     - 0
     - 56,400 and 56,540 placed; 56,602 with the lift in the 900 MHz grade
     - core 20,217, die 21,498
   * - `release-1.4 <release-1.4.rst>`_
     - 7bd4802 (record), c332152 (release)
     - both grades: sign-off, own checks and hand-off checks, twice from fresh clones
     - +52.5 (900 MHz), +34.5 (1.0 GHz)
     - 0
     - +7.1, +5.4
     - 0
     - 0
     - 56,400 and 56,540 placed (578 spares each); 1,347 and 987 hold buffers
     - core 20,217, die 21,498
   * - `quiet-count-1 <quiet-count-1.rst>`_
     - 81101f1 with the count of 284 cycles (working tree)
     - sign-off bench, coverage and mutants of both grades; both grades through the ECO stage
     - +17.3 and +11.8 (flow)
     - 0
     - link +6.8 and +22.9 (flow)
     - 0
     - 0
     - 56,938 and 56,841 placed, over the goal
     - core 20,217, die 21,498
   * - `rehearsal-2 <rehearsal-2.rst>`_
     - c332152 (layout and stage), ``rehearsal/``
     - metal-only change on release 1.4's 900 MHz layout: stopped in the change stage, one other net moved
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 0 cells changed; 11 nets changed, 1 other net rerouted
     - n/a
   * - `link-round-trip-1 <link-round-trip-1.rst>`_
     - 0bbfe90, 24121c0 and 0870018 (RTL), testbench with ``+link_shortest`` and ``+link_longest``
     - workload run at credit round trips of 8 to 256 ns, eight, seven and six VCs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.5 <release-1.5.rst>`_
     - 24121c0 (record), a739c78 (release)
     - both grades: sign-off, own checks and hand-off checks, from fresh clones
     - +35.0 (900 MHz), +29.9 (1.0 GHz)
     - 0
     - +3.8, +1.9
     - 0
     - 0
     - 56,934 and 58,352 placed (578 spares each), over the goal; 820 and 937 hold buffers
     - core 20,217, die 21,498
   * - `peek-1 <peek-1.rst>`_
     - 0a0a9ea to 2b85ffa (RTL), 799dce0 (testbench)
     - look-ahead's peek: directed, stress and random runs at eight and six VCs with the RTL assertions on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cells-1 <cells-1.rst>`_
     - 24121c0 and the peek's RTL, flow settings of bd72e9a to f02fc16
     - both grades through the ECO stage; sign-off's electrical and slack checks on the last layouts
     - +52.6 and +28.1 (sign-off, last layouts)
     - 0
     - +2.9 and +1.9
     - 0
     - n/a
     - 56,180 and 56,334 placed (578 spares each), under the goal
     - core 20,217, die 21,498
   * - `release-1.6 <release-1.6.rst>`_
     - f02fc16 (record), db7788a (release)
     - both grades: sign-off, own checks and hand-off checks, from fresh clones
     - +52.6 (900 MHz), +28.1 (1.0 GHz)
     - 0
     - +2.9, +1.9
     - 0
     - 0
     - 56,180 and 56,334 placed (578 spares each); 824 and 843 hold buffers
     - core 20,217, die 21,498
   * - `read-choice-1 <read-choice-1.rst>`_
     - deb73dc and 0870018 (RTL), the directed tests and the order sweep
     - read choice and lookup pool: directed tests, order sweep and stress runs at eight and six VCs with the RTL assertions on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-1.7 <release-1.7.rst>`_
     - e2ce2f3 (record), 288e71a (release)
     - both grades: sign-off, own checks and hand-off checks, from fresh clones
     - +59.4 (900 MHz), +43.0 (1.0 GHz)
     - 0
     - +4.1, +1.9
     - 0
     - 0
     - 56,449 and 56,548 placed (578 spares each); 947 and 649 hold buffers
     - core 20,217, die 21,498
