Release 1.5
===========

Release 1.5 mends five faults of request control and the look-ahead that
tests through the ports showed, in the RTL that both speed grades share,
and lays out and signs off both grades once. Its figures come from commit
24121c0. Neither grade is signed off: both miss the goal of 56,578 placed
cells, and the 1.0 GHz grade keeps its open long link run.

Faults and tests
----------------

Each test below fails on release 1.4's RTL and passes on 24121c0 with the
RTL assertions on (``make bench-assert``, ``make bench-six-vcs``).

=============================== ============================== ==================================
fault                           mend                           test, and what release 1.4 gave
=============================== ============================== ==================================
route results over 31 packets   packet numbers split at 48     ``region_burst`` at six VCs: the
ahead at six and seven VCs      instead of 32 (request         assertion "route result ... of a
                                control)                       packet already requested", 7 times
bursts over a full route queue  later headers of a VC skip     overflow run, random-order bursts
requested at 0.498              while an older skipped one     on 3 to 8 VCs, grants 1 and 3
                                waits; a skipped lookup waits  cycles late: 0.4973, now 0.5000
                                for its VC's queued headers
routed packet behind two        a tail written while its       ``two_waiting``: C not requested
waiting requests not requested  packet is among the places     in 300 cycles; now 2 cycles after
                                sets the length, filled or     A's grant, length 5
                                not
packet granted in advance       the packet granted after next  ``advance_single``, first phase of
starts a cycle late             stays urgent on the leaving    allocator_latency: started 2
                                VC                             cycles after the tail
gap inside a buffered packet    a late grant whose second      ``buffered_gap``, first phase of
granted a cycle before the      entry is unread waits one      random +seed=1: paused 1 cycle
tail ahead                      cycle                          before word 1
=============================== ============================== ==================================

The mends add 105 registers (14,768). Fault 2 was first tried by cutting
two cycles from the chain from a request to the lookup four packets on
(+654 cells, a 43% cut of the failing bursts at grants one cycle late and
none at three) and by eight places a VC (worse at three cycles late); the
cause was packets of a VC decided out of order, and the order rule mends
it. Of 1,680 random-order bursts over 14 seeds, 97 and 155 fell below 0.5
before (grants one and three cycles late) and none after.

The wider order of fault 3 is not mended: a packet four or more past its
VC's next request when its route came back or its tail was written has
them only in the sideband, and older packets that the allocator holds can
fill its VC's sixteen look-ahead entries. ``+test=full_lookahead`` fails at
eight and six VCs (``make bench-open``: "B (routed, 2 words, all
buffered) not requested in the 300 cycles after A's request ... with A
alone waiting"). It runs outside the sign-off bench and ``make test``.

Runs
----

Each run is a fresh clone in the project's folder, so that ``lock``
compared the limits with the locked copy, and each rebuilt synthesis,
every layout stage and the hand-off views of its grade.

* Record runs, clones of 24121c0: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=6`` and the same with ``GRADE=1000mhz``, side by side, in 36 and
  38 minutes. Commit a739c78 holds both grades' rows of
  ``runs/signoff.csv``, the layout and drop pictures and the spare tables.
* Release runs, clones of a739c78: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=6`` and the same with ``GRADE=1000mhz``, side by side, in 35 and
  36 minutes. ``record`` passed 23 of 23 in each grade, with the same
  figures.
* ``make test`` on a fresh clone of 24121c0 with an empty ``HOME`` and
  ``THREADS=3``, beside the record runs: 13 of 13 steps passed in 19
  minutes, ``bench-six-vcs`` among them.

Verdicts
--------

=============================== ====================== ======================
run                             900 MHz grade          1.0 GHz grade
=============================== ====================== ======================
record, 24121c0                 SIGNOFF FAIL, 30       SIGNOFF FAIL, 26
                                checks pass; goals     checks pass; goals
                                fail (placed cells)    fail, bench, coverage,
                                                       mutants and gatesim
                                                       open (long link)
release, a739c78                SIGNOFF FAIL, 31       SIGNOFF FAIL, 27
                                checks pass; goals     checks pass; goals,
                                fail (placed cells)    bench, coverage,
                                                       mutants and gatesim
                                                       fail (long link)
own checks (``make checks``)    10 of 10, both runs    10 of 10, both runs
hand-off checks                 4 of 4, both runs      4 of 4, both runs
=============================== ====================== ======================

Sign-off report of the 900 MHz grade's record run::

    PASS  slack        42 of 42 items passed, 444 s
    PASS  bench        16 of 16 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  gatesim      24 of 24 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1622 s
    FAIL  goals        9 of 10 items passed, 0 s
        placed_cells fail 56934 (at most 56578)
    SIGNOFF FAIL iport (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

and of the 1.0 GHz grade's::

    OPEN  bench        15 of 16 items passed, 831 s
        run/test=long_link,round_trip_ns=256 fail BENCH FAIL: 79 mismatches, after:
        MISMATCH cycle 2616: header leaves on VC 4 with nothing buffered
    OPEN  coverage     1 of 2 items passed, 1111 s
    OPEN  mutants      0 of 1 items passed, 1125 s
    OPEN  gatesim      22 of 24 items passed, 1438 s
    FAIL  goals        9 of 10 items passed, 0 s
        placed_cells fail 58352 (at most 56578)
    SIGNOFF FAIL iport_1000mhz (not signed off): 26 passed; failed: goals; open: bench, coverage, mutants, gatesim

Figures
-------

================================== =============== =============== ===============
figure                             1.4, 900 MHz    1.5, 900 MHz    1.5, 1.0 GHz
================================== =============== =============== ===============
synthesized cells                  49,931          50,990          52,023
registers                          14,663          14,768          14,768
placed cells (goal 56,578)         56,400          56,934          58,352
hold buffers                       1,347           820             937
SLVT cells                         0               0               665
setup at SS, func                  +52.5 ps        +35.0 ps        +29.9 ps
hold, worst                        +7.1 ps         +3.8 ps         +1.9 ps
link input hold, FF, flat / parent +11.0 / +8.3 ps +6.0 / +4.2 ps  +13.8 / +9.4 ps
port skew                          16.8 ps         17.5 ps         41.8 ps
drop, VDD / VSS                    2.21 / 2.09%    2.16 / 2.10%    2.38 / 2.27%
power at the workload, TT          62.4 mW         62.9 mW         67.6 mW
coverage, lines / branches         99.8 / 99.8%    99.8 / 99.8%    not measured
mutants caught, all / control      28 of 30, 19    26 of 30, 19    not run
                                   of 20           of 20
routing rate of skipped bursts     0.5000          0.5000          0.5000
================================== =============== =============== ===============

The 1.4 figures of the 1.0 GHz grade are in runs/release-1.4.rst. The
worst setup path of the 900 MHz grade runs, as in release 1.4, from request
control's ``scan_sequence`` to the sideband memory's read address. The
1.0 GHz grade's worst hold, +1.9 ps at FF, is from header decode's stage
3 data to a data memory's write data, and its global route overflowed two
gcell edges by one track each against the reserves at first and routed
clean with each reserve 0.05 lower. Both grades have no router violation
and no DRC violation in sign-off's sample.

Placed cells
------------

Synthesis at the flow's fixed four threads maps the mended RTL to 50,990
cells at 900 MHz, 1,059 more than release 1.4. The mends alone measured
+407 cells (request control, the route queue and header decode) and +37
(the look-ahead and read control) at three threads, and equivalent forms of
one expression moved the count by up to 948 cells, so most of the rest is
the mapping's spread. Hold repair first padded 1,115 hold buffers into the
900 MHz grade's layout of this RTL (57,244 placed cells); the router's
hold repair also added slack at endpoints that met the margin, and with
that turned off the grade carries 820 (56,934). The 1.0 GHz grade's first
layout ended at 59,048 cells with 1,634 hold buffers, and at 58,352 with
937. One layout of each grade was made on the released flow; the goal is
missed by 356 and 1,774 cells and is not relaxed.

Unchecked
---------

``make drc-seeds`` and the rehearsal's metal-only change were not run on
this release. The mutants 3 and 25 that survive in the 900 MHz grade have
no test. The tests of faults 4 and 5 rest on random traffic whose
generator values were found by search and reach the patterns at eight VCs
and 900 MHz only.
