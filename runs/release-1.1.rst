Release 1.1
===========

Release 1.1 gives back the area and power that hold repair spent on the
scan chains, and leaves the switch 0.5% of the static drop. The RTL and the
testbench are those of release 1.0. Its figures come from commit 9c10839.

Two runs were made, each in a fresh clone in the project's folder, so that
``lock`` compared the limits and the testbench with the locked copies, and
each rebuilt synthesis, every layout stage and the hand-off views:

* Record run, clone of 9c10839: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=8`` gave SIGNOFF PASS and renewed ``runs/signoff.csv``, which
  commit 3910352 holds. The project's own checks (9 of 9) and the checks of
  the hand-off views (4 of 4) passed in the same command. It took 47
  minutes beside other runs.
* Release run, clone of 3910352: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=8`` gave SIGNOFF PASS (31 checks pass, ``record`` among them,
  with the same figures), with every goal met, and the own checks and the
  checks of the hand-off views passing again (``checks: 0 of 9 failed``,
  ``handoff-checks: 0 of 4 failed``). It took 42 minutes.

Commits between 9c10839 and 3910352 change documents, run records and
pictures, and add a route-table orientation item to the floorplan check,
which does not take part in the flow.

Sign-off report of the record run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  bench        16 of 16 items passed, 504 s
    PASS  coverage     5 of 5 items passed, 801 s
    PASS  power        4 of 4 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1454 s
    PASS  mutants      2 of 2 items passed, 1553 s
            note: survivor 3 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 25 (all): rtl/vc_buffer.v:214: u_buffer.u_grant.waiting[10] stuck at 1 ...
            note: survivor 102 (control): rtl/route_lookup.v:62: '!rst_n' stuck at 0 ...
    PASS  clocks       16 of 16 items passed, 1783 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 45 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iport: 30 passed; not applicable: frozen, antenna, levels, record

The other checks (rebuilt, design, placement, size, structure, grid,
crossings, equiv, parasitics, electrical, corners, routing, rtl, macros,
gatesim, constrained, exceptions, sdc) passed as well. ``frozen`` has
nothing to judge, the kit has no antenna rules, and the block holds no
hardened partition. The goals include the two of this release,
``placed_cells`` at most 56,000 and ``ir_drop_pct`` at most 2.5.

Sign-off report of the release run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 413 s
    PASS  slack        42 of 42 items passed, 459 s
    PASS  power        4 of 4 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1372 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 1593 s
            note: survivor 3 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 25 (all): rtl/vc_buffer.v:214: u_buffer.u_grant.waiting[10] stuck at 1 ...
            note: survivor 102 (control): rtl/route_lookup.v:62: '!rst_n' stuck at 0 ...
    PASS  clocks       16 of 16 items passed, 1629 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 36 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iport: 31 passed; not applicable: frozen, antenna, levels

The other checks passed as well, as in the record run, and the figures
equal the record run's.

Own checks and checks of the hand-off views (record run)::

    PASS trace scan flops on chains: 13469 of 13469
    PASS grid share M6: 23.9% of 2877 tracks (VDD 12.0%, VSS 11.9%, 65 strap segments)
    PASS grid share M7: 23.5% of 1824 tracks (VDD 11.5%, VSS 12.1%, 39 strap segments)
    PASS clock clk slow: 11088 sinks, 690 buffers, insertion 202.9 to 278.6 ps, skew 75.7 ps, slew up to 81.8 ps
    PASS clock parasitics slow: all 1002 tree drivers annotated from build/flow/eco.spef
    PASS hold buffers: 1065 in 52137 placed cells, within the limit of 1500
    bench-stress: 0 of 201 seeds failed
    PASS bench-overflow-all-vcs
    checks: 0 of 9 failed
    PASS abstract pins and layout labels: 835 pin shapes of 633 signals and 2 supplies each hold their label
    handoff-checks: 0 of 4 failed

The clock check now reads the routed database's own SPEF, so its slew of
81.8 ps at SS is a memory clock pin on extracted wires; sign-off's
clock-pin slew at TT is 30.2 ps against 60 ps. The largest difference
between the two-instance parent design and flat timing is 7.3 ps, against
10 ps.

========================================= ================== ==================
figure                                    release 1.0        release 1.1
========================================= ================== ==================
setup WNS, SS                             +41.3 ps           +67.2 ps
hold WNS, FF                              +5.5 ps            +8.5 ps
port-register skew                        45.5 ps            48.7 ps
clock-pin slew, TT                        31.7 ps            30.2 ps
synthesized cells                         46,537             46,537
placed cells                              60,789             52,137
hold buffers (routed netlist)             9,467              1,065
cell area                                 9,218.8 um2        8,519.6 um2
wire length                               372,887 um         386,887 um
static drop, VDD                          2.90%              2.28% (15.9 mV)
static drop, VSS                          2.96% (20.7 mV)    2.14% (15.0 mV)
power, workload at TT                     62.3 mW            61.2 mW
memories' share of the power              47.0 mW            47.0 mW
coverage, lines / branches                99.8% / 99.6%      99.8% / 99.6%
mutants caught                            27 of 30, 19/20    27 of 30, 19/20
========================================= ================== ==================

Release 1.0's hold buffer count comes from a rebuild of its commit in a clone
of its own, which gave the same 60,789 placed cells (runs/hold-1.rst).
Slack, drop and power rest on the memories' typical-only views and are
estimates. The wire length grew by 4%, since the chains now follow the
clock tree rather than the shortest walk, and the route tables' and the
sideband memory's nets run farther.

The signal pins keep their edges and layers, but follow the logic behind
them, so they moved up to about 30 um along their edges from release 1.0
(``doc/pins.rst``, generated from the new abstract).

The layout picture (``runs/route.png``) and the drop of each rail
(``runs/ir_vdd.png``, ``runs/ir_vss.png``) are drawn from the record
run's build and its sign-off maps. Nothing failed or was waived in these
runs.

Rebuild
-------

Release 1.1 was rebuilt once more from a fresh clone of 9c10839 in the
project's folder with ``make build/flow/eco.v THREADS=8``, which ran
synthesis and every layout stage through the ECO stage in five minutes. The
routed netlist is byte for byte the one of the record run (the same MD5 sum
of ``eco.v``), and its DEF holds the same 257,797 components, so the release
still gives its 52,137 placed cells. The sign-off command was not run on
this rebuild.
