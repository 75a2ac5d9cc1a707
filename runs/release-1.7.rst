Release 1.7
===========

Release 1.7 gives every sideband read that a VC needs the look-ahead's read
port within a bound under any load, keeps the rule for packets granted in
advance in two more orders, and keeps the best of four synthesis draws so
that both grades stay under the placed-cell goal. Its figures come from
commit e2ce2f3. Both grades are signed off.

Changes
-------

=============================== ============================== ==================================
change                          where                          test or run
=============================== ============================== ==================================
reads for a candidate that      request control's registered   ``unread_tail`` (in
waits for its header or tail    need; a group of the read      ``allocator_latency``),
entry come right after the      choice and the peek's choice   read-choice-1
urgent reads                    (0870018)
refused skipped headers wait    request control's lookup       ``skipped_under_load`` (in
for their VC's turn; the pool's turns; skip lookup's offer     ``allocator_latency``),
offer rotates among slots as    (0870018)                      read-choice-1
near
two more orders of packets      the look-ahead's pick rules    ``advance_after_pair``,
granted in advance              (0870018)                      ``advance_new_requests``, ``make
                                                               bench-advance-orders``
best of four synthesis draws    ``tools/synth.tcl`` (28aad9f)  both grades' layouts
=============================== ============================== ==================================

Each new directed test fails on release 1.6 at eight VCs, and all but
``skipped_under_load`` also at six, and each passes on 0870018 at eight and
six VCs with the RTL assertions on (runs/read-choice-1.rst).

With one synthesis draw, the RTL of 0870018 mapped 51,690 cells in the
900 MHz grade and 51,741 in the 1.0 GHz grade, and the layouts through the
ECO stage ended at 56,992 and 56,607 placed cells by the flow's own count,
over the goal of 56,578. Synthesis maps the same RTL differently with the
order in which it meets the gates. With four draws and the best kept by
its estimate of period and area it mapped 51,256 and 51,864 cells, and the
layouts ended at 56,449 and 56,548. The 1.0 GHz grade's best draw has more
cells than its single draw but a smaller area, and its layout placed fewer
cells.

Runs
----

Each run is a fresh clone in the project's folder, so that ``lock``
compared the limits with the locked copy, and each rebuilt synthesis,
every layout stage and the hand-off views of its grade.

* Record runs, clones of e2ce2f3: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=5`` and the same with ``GRADE=1000mhz``, side by side, in 33 and
  34 minutes. Commit 288e71a holds both grades' rows of
  ``runs/signoff.csv``, the layout and drop pictures and the spare tables.
* Release runs, clones of 288e71a: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=5`` and the same with ``GRADE=1000mhz``, side by side, in 39 and
  38 minutes. ``record`` passed 23 of 23 in each grade, with the same
  figures, so the order sweep added to the testbench and the buffer
  model's change after e2ce2f3 moved no figure.
* ``make test`` on a fresh clone of 45b7134 (after the last change of the
  testbench and of ``tools/``) with an empty ``HOME`` and ``THREADS=3``:
  14 of 14 steps passed in 15 minutes, beside the record runs.
* ``make drc-seeds`` on the record builds: seeds 11 to 14 beside the main
  sample covered 137 of the 228 windows (60.1%) in the 900 MHz grade and
  138 (60.5%) in the 1.0 GHz grade, with no marker in a judged rule.

Verdicts
--------

=============================== ====================== ======================
run                             900 MHz grade          1.0 GHz grade
=============================== ====================== ======================
record, e2ce2f3                 SIGNOFF PASS, 31       SIGNOFF PASS, 31
                                checks pass            checks pass
release, 288e71a                SIGNOFF PASS, 32       SIGNOFF PASS, 32
                                checks pass            checks pass
own checks (``make checks``)    11 of 11, both runs    11 of 11, both runs
hand-off checks                 4 of 4, both runs      4 of 4, both runs
=============================== ====================== ======================

Sign-off report of the 900 MHz grade's release run::

    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS iport: 32 passed; not applicable: antenna, levels

and of the 1.0 GHz grade's::

    PASS  slack        42 of 42 items passed
    PASS  coverage     5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        10 of 10 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS iport_1000mhz: 32 passed; not applicable: antenna, levels

Figures
-------

================================== =============== =============== ===============
figure                             1.6, 900 MHz    1.7, 900 MHz    1.7, 1.0 GHz
================================== =============== =============== ===============
synthesized cells                  50,866          51,248          51,864
registers                          14,809          14,833          14,833
placed cells (goal 56,578)         56,180          56,449          56,548
hold buffers                       824             947             649
SLVT cells                         0               0               398
setup at SS, func                  +52.6 ps        +59.4 ps        +43.0 ps
hold, worst                        +2.9 ps         +4.1 ps         +1.9 ps
link input hold, FF, flat / parent +11.4 / +9.6 ps +14.6 / +12.1 ps +18.6 / +17.9 ps
port skew                          29.3 ps         22.2 ps         22.0 ps
drop, VDD / VSS                    2.17 / 2.11%    2.20 / 2.14%    2.42 / 2.35%
power at the workload, TT          62.8 mW         63.3 mW         68.2 mW
spare distance, all / fix units    34.9 / 24.8 um  29.9 / 24.1 um  30.5 / 24.8 um
coverage, lines / branches         99.8 / 99.6%    99.8 / 99.6%    99.8 / 99.6%
mutants caught, all / control      28 of 30, 19    28 of 30, 19    28 of 30, 19
                                   of 20           of 20           of 20
routing throughput of the workload 0.534           0.534           0.562
routing rate of skipped bursts     0.5000          0.5000          0.5000
================================== =============== =============== ===============

The worst setup path of the 900 MHz grade runs, as before, from request
control's ``scan_sequence`` to the sideband memory's read address; the
1.0 GHz grade's runs from ``alloc_grant_valid`` to the grant register,
within the port budget, with the sideband read address next. The worst
hold at FF runs from the congestion tracker to the route queue in the
900 MHz grade and from header decode's stage 3 data to a data memory's
write data in the 1.0 GHz grade. The 900 MHz grade routed at the full
global route reserves, and the 1.0 GHz grade's route left one track over
at first and routed clean with each reserve 0.05 lower. Both grades have
no router violation and no DRC violation in sign-off's sample. The new
draw of mutants keeps 19 and 103 (control) of release 1.6's survivors and
adds mutant 8, which changes the order of read control's refills between
VCs when VC 3 and another VC wait for one after a refill of VC 2. Run
beside the RTL with a port monitor on the same inputs (the twelve bench
runs, ten random seeds, 21 stress seeds, five allocator latency seeds and
97 directed, peek and sweep runs, 6.1 million cycles at eight VCs) it gave
the same port traces, and the changed comparison never decided a refill.
A case built to reach it, single-word packets on VCs 0 and 1 while VCs 2
to 4 wait for refills and are granted as the stream ends, moves the start
of a packet granted one cycle before the tail ahead by a cycle either way,
which the interface specification's Grants section leaves free. Every
packet granted in advance started on time in both, so no test was
written.

Unchecked
---------

The rehearsal's metal-only change was not run on this release. The
order sweep's failing parts (orders its script does not reach) and the
weaknesses listed in runs/read-choice-1.rst stand. The placed cells stand
129 and 30 under the goal.
