Release 1.2
===========

Release 1.2 routes headers that find the route queue full from decision
fields in their sideband entries (runs/skipped-2.rst), with the outline and
every pin of release 1.1. Its figures come from commit b4e36f0.

Two runs were made, each in a fresh clone in the project's folder, so that
``lock`` compared the limits with the locked copy, and each rebuilt
synthesis, every layout stage and the hand-off views:

* Record run, clone of b4e36f0: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=8`` gave SIGNOFF PASS and renewed ``runs/signoff.csv``, which
  commit b17402c holds. The project's own checks (9 of 9) and the checks of
  the hand-off views (4 of 4) passed in the same command. It took 42
  minutes beside other runs.
* Release run, clone of b17402c: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=8`` gave SIGNOFF PASS (32 checks pass, ``record`` among them,
  with the same figures), with every goal met, and the own checks and the
  checks of the hand-off views passing again (``checks: 0 of 9 failed``,
  ``handoff-checks: 0 of 4 failed``). It took 43 minutes.

Commits between b4e36f0 and b17402c change the buffer model, the plan, the
design review and the recorded figures, none of which the flow reads.

Sign-off report of the record run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 440 s
    PASS  coverage     5 of 5 items passed, 470 s
    PASS  power        4 of 4 items passed, 1150 s
    PASS  bench        16 of 16 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  ir           2 of 2 items passed, 1503 s
    PASS  clocks       16 of 16 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 1518 s
            note: survivor 4 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 104 (control): rtl/route_lookup.v:69: '!rst_n' stuck at 0 ...
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 47 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iport: 31 passed; not applicable: antenna, levels, record

The other checks (rebuilt, placement, size, structure, design, grid,
parasitics, electrical, corners, crossings, rtl, macros, routing, gatesim,
constrained, exceptions, sdc) passed as well. ``frozen`` compared the
routed layout with ``flow/iport_pins.def``, release 1.1's outline and pins,
and found no change to a pin, to the pin order or to the outline. The kit
has no antenna rules, and the block holds no hardened partition. The goals
are release 1.1's (``placed_cells`` at most 56,000: 55,850; ``ir_drop_pct``
at most 2.5: 2.15) and this release's
``bench_skipped_route_decisions_per_cycle`` of at least 0.5, which is
0.5.

Sign-off report of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 202 s
    PASS  slack        42 of 42 items passed, 271 s
    PASS  bench        16 of 16 items passed, 294 s
    PASS  coverage     5 of 5 items passed, 381 s
    PASS  lvs          7 of 7 items passed, 407 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 1349 s
    PASS  clocks       16 of 16 items passed, 1452 s
    PASS  ir           2 of 2 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 1505 s
            note: survivor 4 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 104 (control): rtl/route_lookup.v:69: '!rst_n' stuck at 0 ...
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       6 of 6 items passed, 49 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS iport: 32 passed; not applicable: antenna, levels

The other checks passed as well, as in the record run, and the figures
equal the record run's.

Own checks and checks of the hand-off views (record run)::

    PASS trace scan flops on chains: 14655 of 14655
    PASS grid share M6: 23.9% of 2877 tracks (VDD 12.0%, VSS 11.9%, 65 strap segments)
    PASS grid share M7: 23.5% of 1824 tracks (VDD 11.5%, VSS 12.1%, 39 strap segments)
    PASS clock clk slow: 12274 sinks, 607 buffers, insertion 208.3 to 275.1 ps, skew 66.7 ps, slew up to 79.4 ps
    PASS clock parasitics slow: all 1011 tree drivers annotated from build/flow/eco.spef
    PASS hold buffers: 1164 in 55850 placed cells, within the limit of 1500
    bench-stress: 0 of 201 seeds failed
    PASS bench-overflow-all-vcs
    checks: 0 of 9 failed
    PASS abstract pins and layout labels: 835 pin shapes of 633 signals and 2 supplies each hold their label
    handoff-checks: 0 of 4 failed

``make pin-table`` on the record run's abstract rewrites ``doc/pins.rst``
with no change. The largest difference between the two-instance parent
design and flat timing is 8.4 ps, on the setup of the crossbar outputs at SS,
against 10 ps.

========================================= ================== ==================
figure                                    release 1.1        release 1.2
========================================= ================== ==================
setup WNS, SS                             +67.2 ps           +59.9 ps
hold WNS, FF                              +8.5 ps            +8.0 ps
port-register skew                        48.7 ps            36.8 ps
clock-pin slew, TT                        30.2 ps            32.7 ps
mean clock arrival ``clk``, SS / FF       224.2 / 134.3 ps   233.2 / 139.0 ps
mean clock arrival ``rx_clk``, SS / FF    182.6 / 113.6 ps   203.6 / 125.9 ps
synthesized cells                         46,537             49,931
placed cells                              52,137             55,850
registers                                 13,477             14,663
hold buffers (routed netlist)             1,065              1,164
cell area                                 8,519.6 um2        9,222.2 um2
utilization of the core                   63.7%              67.1%
wire length                               386,887 um         395,102 um
static drop, VDD                          2.28% (15.9 mV)    2.15% (15.1 mV)
static drop, VSS                          2.14% (15.0 mV)    2.09% (14.7 mV)
power, workload at TT                     61.2 mW            62.6 mW
memories' share of the power              47.0 mW            47.0 mW
routing rate, bursts over the queue       0.403              0.500
coverage, lines / branches                99.8% / 99.6%      99.8% / 99.8%
mutants caught                            27 of 30, 19/20    28 of 30, 19/20
========================================= ================== ==================

Slack, drop and power rest on the memories' typical-only views and are
estimates. The worst points of the drop are on route table 2 (VDD) and on
data memory 2 (VSS), with the straps of release 1.1. The global route's
reserves on M2 and M3 are lower than in
release 1.1 (runs/skipped-2.rst), and the router left no violation.

The layout picture (runs/route.png) and the drop pictures (runs/ir_vdd.png,
runs/ir_vss.png, on the 0 to 22 mV scale of release 1.1's) are drawn from
the record run.
