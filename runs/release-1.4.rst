Release 1.4
===========

Release 1.4 adds a 1.0 GHz speed grade of the block beside the 900 MHz
grade, from the same RTL (release 1.3's), constraints, flow and frozen
abstract, and brings the link inputs' hold back above release 1.2's
(plan, section 1.0 GHz speed grade; runs/grade-timing-1.rst,
runs/grade-1.rst, runs/link-hold-1.rst). Its figures come from commit
7bd4802. The 900 MHz grade is signed off; the 1.0 GHz grade is not, for the
one cause below.

Four runs were made, each in a fresh clone in the project's folder, so that
``lock`` compared the limits with the locked copy, and each rebuilt
synthesis, every layout stage and the hand-off views of its grade:

* Record runs, clones of 7bd4802: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=7`` and the same with ``GRADE=1000mhz``, side by side in 52
  minutes each. Each renewed its grade's rows of ``runs/signoff.csv``,
  which commit c332152 holds with both.
* Release runs, clones of c332152: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=5`` and the same with ``GRADE=1000mhz``, side by side, in 63 and
  61 minutes beside ``make test``.
  The 900 MHz grade gave SIGNOFF PASS (32 checks, ``record`` 23 of
  23 with the same figures), every goal met, and its own checks (10 of 10)
  and hand-off checks (4 of 4) passed again. The 1.0 GHz grade gave
  SIGNOFF FAIL (28 checks pass, ``record`` 23 of 23), failing ``bench``,
  ``gatesim``, ``coverage`` and ``mutants`` on the long link run, since a
  release run takes no pending item; its own checks (10 of 10) and
  hand-off checks (4 of 4) passed.

``make test`` on a fresh clone of c332152 with an empty ``HOME`` and
``THREADS=4`` passed 12 of 12 steps in 18 minutes, ``early-grade`` among
them (CI runs 8 threads).

Commits between 7bd4802 and c332152 change the recorded figures and the
testbench's pending list, which names the 1.0 GHz grade's failing runs.
Later commits change documents, run records and pictures only.

Verdicts
--------

=============================== ====================== ======================
run                             900 MHz grade          1.0 GHz grade
=============================== ====================== ======================
record, 7bd4802                 SIGNOFF PASS, 31       SIGNOFF FAIL, 27
                                checks                 checks pass
release, c332152                SIGNOFF PASS, 32       SIGNOFF FAIL, 28
                                checks                 checks pass
own checks (``make checks``)    10 of 10, both runs    10 of 10, both runs
hand-off checks                 4 of 4, both runs      4 of 4, both runs
=============================== ====================== ======================

Sign-off report of the 900 MHz grade's record run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 337 s
    PASS  bench        16 of 16 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 529 s
    PASS  slack        42 of 42 items passed, 589 s
    PASS  coverage     5 of 5 items passed, 595 s
    PASS  power        4 of 4 items passed, 1403 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  gatesim      24 of 24 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  drc          3 of 3 items passed, 1787 s
    PASS  clocks       16 of 16 items passed, 1897 s
    PASS  sdc          23 of 23 items passed, 1899 s
    PASS  mutants      2 of 2 items passed, 1932 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 99 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iport: 31 passed; not applicable: antenna, levels, record

The other checks (rebuilt, placement, size, structure, design, grid,
crossings, parasitics, electrical, corners, macros, routing, constrained,
exceptions) passed as well.

Sign-off report of the 1.0 GHz grade's record run::

    PASS  frozen       3 of 3 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 361 s
    PASS  slack        42 of 42 items passed, 423 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  crossings    7 of 7 items passed, 1066 s
    ERROR coverage     1 of 2 items passed, 1252 s
            error run: run test=long_link,round_trip_ns=256 of iport_tb does not pass: BENCH FAIL: 48 mismatches ...
    OPEN  bench        15 of 16 items passed, 1278 s
    PASS  power        4 of 4 items passed, 1472 s
    ERROR mutants      0 of 1 items passed, 1640 s
    FAIL  gatesim      22 of 24 items passed, 1713 s
            fail synth/test=long_link,round_trip_ns=256: ... BENCH FAIL: 48 mismatches ...
            fail final/test=long_link,round_trip_ns=256: ... BENCH FAIL: 48 mismatches ...
    PASS  drc          3 of 3 items passed, 1745 s
    PASS  rtl          7 of 7 items passed, 1794 s
    PASS  ir           2 of 2 items passed, 1906 s
    PASS  clocks       16 of 16 items passed, 1927 s
    PASS  sdc          23 of 23 items passed, 1928 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 91 s
    SIGNOFF FAIL iport_1000mhz (not signed off): 27 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: antenna, levels, record

Every failure is one bench run, ``test=long_link,round_trip_ns=256``, in
the RTL, in both netlists, and as the base run that coverage and mutants
need. The bench's own line::

    NOTE: long link: round trip 256.0 ns, credit_ready low for 256 and 262 cycles
    NOTE: long link: 317 old words dropped, 311 of them after a reset ended, the last 255.8 ns after a fall
    MISMATCH cycle 2615: header leaves on VC 4 with nothing buffered: count 5 tail 0 ...
    MISMATCH cycle 2852: credit for VC 4 that no word has earned (upstream holds 31)

Header decode keeps ``credit_ready`` low for 256 core cycles after each
fall. At 900 MHz that is 284 ns, a round trip of 256 ns and 28 ns for the
block's own input register, FIFO and synchronizer; at 1.0 GHz it is 256 ns,
so a word that the upstream sent just before it saw the fall is taken
after the rise. The bench's 201 stress seeds and the long-packet case on
every VC pass at 1.0 ns in the grade's own checks. A count of 284 cycles
passed the sign-off bench (16 of 16), coverage and mutants in both grades,
but with the new netlist the 900 MHz grade's layout ended at 56,938 placed
cells and the 1.0 GHz grade's at 56,841, over the goal of 56,578, and the
900 MHz grade's link inputs at +6.8 ps in the flow's timing; that was one
attempt, and release 1.4 keeps release 1.3's RTL (plan, section Times
counted in core cycles). ``tb/pending`` lists the bench run, both
gate-level runs, coverage and mutants of the 1.0 GHz grade from commit
c332152 on. In the record run only the bench row stood, which is why that
run's verdict is FAIL and not OPEN.

Goals and frozen abstract
-------------------------

``goals`` passed 10 of 10 in both grades: ``placed_cells`` at most 56,578
(56,400 and 56,540), ``ir_drop_pct`` at most 2.5 (2.21 and 2.37),
``bench_skipped_route_decisions_per_cycle`` at least 0.5 (0.5 and 0.5) and
the limits' throughput and die goals. ``frozen`` compared each grade's
routed layout with ``flow/iport_pins.def`` and found no change to a pin,
the pin order or the outline; ``doc/pins.rst`` regenerated from both
grades' abstracts equals the committed table. ``faults`` planted the seven
bad inputs in each grade and each failed its check.

Own checks and hand-off checks
------------------------------

Both grades (``checks: 0 of 10 failed``, ``handoff-checks: 0 of 4
failed``):

=============================== ======================= =======================
check                           900 MHz grade           1.0 GHz grade
=============================== ======================= =======================
scan shift                      14,655 flops on 8       the same
                                chains, every chain
SLVT share                      0 of 56,400             486 of 56,540, 0.86%
grid share M6 / M7              23.9% / 23.5%           23.9% / 23.5%
GDS layers above M7             none                    none
clock trees, slew at SS         90.4 ps ``clk``,        80.7 ps ``clk``,
                                41.2 ps ``rx_clk``      36.1 ps ``rx_clk``
hold buffers                    1,347                   987
spare cells, all / fix units    32.70 / 25.89 um        34.91 / 25.46 um
stress seeds, long packets      201 of 201, pass        201 of 201, pass
parent timing, largest diff     5.8 ps                  5.9 ps
link hold FF, parent / flat     +8.3 / +11.0 ps         +13.2 / +15.5 ps
=============================== ======================= =======================

The 1.0 GHz grade's stress and long-packet runs take the grade's period.

Figures
-------

The 900 MHz grade in releases 1.3 and 1.4, beside the 1.0 GHz grade.
Sign-off's figures at the workload and the memories' typical views, so
slack into the memories, power and drop are estimates:

=================================== ============== ============== ==============
figure                              900 MHz, 1.3   900 MHz, 1.4   1.0 GHz, 1.4
=================================== ============== ============== ==============
setup WNS at SS, func               +48.1 ps       +52.5 ps       +34.5 ps
setup TNS at SS                     0              0              0
hold WNS at FF                      +2.7 ps        +7.1 ps        +5.4 ps
link inputs' hold at FF, sign-off   +2.7 ps        +9.3 ps        +15.6 ps [1]_
link inputs' hold, parent design    +0.5 ps        +8.3 ps        +13.2 ps
SLVT cells, share                   0              0              486, 0.86%
leakage at TT                       1.60 mW        1.60 mW        1.61 mW
total power at TT                   62.4 mW        62.4 mW        68.1 mW
drop VDD / VSS                      2.20 / 2.09%   2.21 / 2.09%   2.37 / 2.30%
placed cells                        56,393         56,400         56,540
placed cells without spares         55,815         55,822         55,962
hold buffers                        1,340          1,347          987
cell area                           9,285.3 um2    9,298.6 um2    9,233.6 um2
utilization                         67.4%          67.5%          67.2%
wire length                         395,210 um     394,909 um     396,659 um
global route reserve M2 / M3        0.20 / 0.10    0.20 / 0.05    0.20 / 0.05
clk insertion SS / FF               225.3 / 134.0  224.6 / 133.4  232.5 / 138.7
rx_clk insertion SS / FF            195.9 / 121.5  194.8 / 120.9  209.7 / 130.3
port skew                           15.9 ps        16.8 ps        11.4 ps
=================================== ============== ============== ==============

.. [1] The flat interface timing (``scripts/flat_interface_timing.tcl``) on
   the run's own netlist and FF parasitics, since sign-off's report lists
   the ten worst hold paths and no link path was among them
   (runs/link-hold-1.rst).

Insertion figures are sign-off's mean clock arrivals at the registers, in
ps. Leakage includes the memories' views. The 900 MHz grade changed from
release 1.3 by the link delay cells (39 HB3xp67 made HB4xp67) and the M3
reserve.

Five worst setup paths at SS in ``func``, 900 MHz grade:

======== ====================================================== ==========================================
slack    start                                                  end
======== ====================================================== ==========================================
+52.5 ps ``u_buffer.u_grant.push_vc[0]``                        sideband memory
+61.9 ps ``u_buffer.u_grant.push_vc[0]``                        sideband memory
+62.6 ps ``u_buffer.u_sideband_buffer.left_slot[5]``            ``u_buffer.u_lookahead.g_vc[6].unread[5]``
+66.4 ps ``u_decode.stage1_data[36]``                           ``u_route.u_lookup.table_coordinate[3]``
+67.0 ps ``u_decode.stage1_data[36]``                           ``u_route.u_lookup.table_coordinate[2]``
======== ====================================================== ==========================================

Five worst setup paths at SS in ``func``, 1.0 GHz grade:

======== ====================================================== ==========================================
slack    start                                                  end
======== ====================================================== ==========================================
+34.5 ps ``alloc_grant_vc[2]`` (allocator input, 722 ps budget) ``u_buffer.u_grant.grant_vc[2]``
+42.1 ps ``u_buffer.u_grant.granted_count[0]``                  ``u_buffer.u_lookahead.g_vc[2].unread[1]``
+42.2 ps ``u_route.u_hop.stage_cost[16]``                       ``u_route.u_tracker.group[37].pair[1].cost[3]``
+43.7 ps ``u_buffer.u_lookahead.flight_vc[2]``                  ``u_buffer.u_lookahead.g_vc[6].unread[4]``
+44.1 ps ``u_buffer.u_credit.g_vc[5].balance[1]``               ``u_buffer.u_credit.g_vc[7].balance[6]``
======== ====================================================== ==========================================

Pictures: ``runs/route.png`` and ``runs/route_1000mhz.png`` (spare
clusters in green), and the drop of each rail in ``runs/ir_vdd.png``,
``runs/ir_vss.png``, ``runs/ir_vdd_1000mhz.png`` and
``runs/ir_vss_1000mhz.png``. The worst drop points are a clock buffer
between route tables 1 and 2 (VDD) and data memory 2 (VSS) in the 900 MHz
grade, route table 2 (VDD) and a cell beside it (VSS) in the 1.0 GHz grade.

What was not run
----------------

* The rehearsal's sign-off (``make rehearsal-signoff``) ran on the
  900 MHz grade's layout after the release run, although the RTL did not
  change, and stopped in the change stage: the router moved a wire of one
  net outside the change, which the stage refuses (runs/rehearsal-2.rst).
  No sign-off of the change ran, and a metal-only change on release 1.4's
  layout has not been shown.
* ``drc`` ran its sample of 46 of 228 windows in each grade; the further
  seeds (``make drc-seeds``) were not run.
* Releases 1.0 to 1.3 were not rebuilt.
