Release 1.6
===========

Release 1.6 closes the last order of release 1.5's fault 3 with the
look-ahead's peek, holds ``credit_ready`` low for 284 core cycles after each
fall so that the 1.0 GHz grade's long link run passes, and brings both
grades' placed cells back under the goal of 56,578. Its figures come from
commit 58a01ac. Both grades are signed off.

Changes
-------

=============================== ============================== ==================================
change                          where                          test or run
=============================== ============================== ==================================
a packet behind a VC's full     the look-ahead's peek, which   ``full_lookahead`` (in
look-ahead is requested         reads on past the sixteen      ``allocator_latency``): B one
                                entries without keeping them   cycle after A's request, length 2;
                                (runs/peek-1.rst)              ``make bench-peek``, 160 runs
``credit_ready`` low for 284    header decode's quiet count    long link run at 1.0 ns and
core cycles after each fall     (9 bits)                       1.111 ns; the 1.0 GHz grade's
                                                               pending rows are gone
placed cells under the goal     global placement keeps no      both grades' layouts
                                buffers; scan enable tree of   (runs/cells-1.rst)
                                48 flops or 16 other loads a
                                net; electrical repair with
                                test_mode's case lifted
=============================== ============================== ==================================

New tests, each seen to fail on the RTL or testbench before its change:
``late_route`` (mutant 3 of release 1.5's draw), ``self_behind_skipped``
(``SELF`` written while a header that found room skips behind an unrouted
one), ``advance_behind_single`` and ``late_grant_gap`` (directed cases of
release 1.5's faults 4 and 5, which the random-search phases no longer
reach on this RTL), ``peek_stress`` and ``peek_skipped``.

Runs
----

Each run is a fresh clone in the project's folder, so that ``lock``
compared the limits with the locked copy, and each rebuilt synthesis,
every layout stage and the hand-off views of its grade.

* Record runs of commit 58a01ac, side by side: both grades SIGNOFF PASS,
  but the 900 MHz grade's hand-off parent-timing check failed on the link
  inputs' hold at FF (-0.3 ps in the parent design, +2.5 ps flat). The
  link capture leaves may now move up one tree level in both grades
  (commit f02fc16); the 1.0 GHz grade's settings are unchanged in effect and
  its routed DEF is the same.
* Record runs, clones of f02fc16: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=6`` and the same with ``GRADE=1000mhz``, side by side, in 27 and
  28 minutes. Commit db7788a holds both grades' rows of
  ``runs/signoff.csv``, the layout and drop pictures and the spare tables.
* Release runs, clones of db7788a: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=6`` and the same with ``GRADE=1000mhz``, side by side, in 28
  minutes each. ``record`` passed 23 of 23 in each grade, with the same
  figures.
* ``make test`` on fresh clones of 98797f8 and of 58a01ac (the last commit
  to change the testbench) with an empty ``HOME`` and ``THREADS=3``: 14 of
  14 steps passed in 13 and 12 minutes, ``bench-peek-slice`` among them.
  Later commits change the flow's settings and documents only.
* ``make drc-seeds`` on the record builds: seeds 11 to 14 beside the main
  sample covered 137 of the 228 windows (60.1%) in the 900 MHz grade and
  139 (61.0%) in the 1.0 GHz grade, with no marker in a judged rule. The
  1.0 GHz grade's seeds ran on the record build of 58a01ac, whose routed
  DEF is the same as f02fc16's.

Verdicts
--------

=============================== ====================== ======================
run                             900 MHz grade          1.0 GHz grade
=============================== ====================== ======================
record, f02fc16                 SIGNOFF PASS, 31       SIGNOFF PASS, 31
                                checks pass            checks pass
release, db7788a                SIGNOFF PASS, 32       SIGNOFF PASS, 32
                                checks pass            checks pass
own checks (``make checks``)    11 of 11, both runs    11 of 11, both runs
hand-off checks                 4 of 4, both runs      4 of 4, both runs
=============================== ====================== ======================

Sign-off report of the 900 MHz grade's release run::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS iport: 32 passed; not applicable: antenna, levels

and of the 1.0 GHz grade's::

    PASS  bench        16 of 16 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS iport_1000mhz: 32 passed; not applicable: antenna, levels

Figures
-------

================================== =============== =============== ===============
figure                             1.5, 900 MHz    1.6, 900 MHz    1.6, 1.0 GHz
================================== =============== =============== ===============
synthesized cells                  50,990          50,866          51,058
registers                          14,768          14,809          14,809
placed cells (goal 56,578)         56,934          56,180          56,334
hold buffers                       820             824             843
SLVT cells                         0               0               603
setup at SS, func                  +35.0 ps        +52.6 ps        +28.1 ps
hold, worst                        +3.8 ps         +2.9 ps         +1.9 ps
link input hold, FF, flat / parent +6.0 / +4.2 ps  +11.4 / +9.6 ps +16.0 / +11.9 ps
port skew                          17.5 ps         29.3 ps         17.1 ps
drop, VDD / VSS                    2.16 / 2.10%    2.17 / 2.11%    2.38 / 2.29%
power at the workload, TT          62.9 mW         62.8 mW         69.2 mW
coverage, lines / branches         99.8 / 99.8%    99.8 / 99.6%    99.8 / 99.6%
mutants caught, all / control      26 of 30, 19    28 of 30, 19    28 of 30, 19
                                   of 20           of 20           of 20
routing throughput of the workload 0.561           0.534           0.562
routing rate of skipped bursts     0.5000          0.5000          0.5000
================================== =============== =============== ===============

The worst setup path of both grades runs, as before, from request
control's ``scan_sequence`` to the sideband memory's read address, and the
worst hold at FF from header decode's stage 3 data to a data memory's write
data. The 900 MHz grade's global route left one track over against the
reserves at first and routed clean with each reserve 0.05 lower; the
1.0 GHz grade's routed at the full reserves. Both grades have no router
violation and no DRC violation in sign-off's sample. The workload's
routing throughput fell from 0.561 to 0.534 in the 900 MHz grade and from
0.570 to 0.562 in the 1.0 GHz grade, above the limit of 0.5; we did not
trace which change moved it. Mutants 4, 19 and 103 (control) survive in
both grades. Release 1.5's mutant 3 (the newest closed packet's number
on VC 2) was drawn again and is caught by the allocator latency run
(``late_route``); its mutant 25 (VC 5's count of waiting requests) was not
drawn again and has no test.

Unchecked
---------

The rehearsal's metal-only change was not run on this release. The
protocol models do not model the look-ahead's depth, so the peek is
outside them. The placed cells stand 398 and 244 under the goal, against
a synthesis spread of some 500 cells either way with any change of the
RTL.
