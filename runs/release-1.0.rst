Release 1.0
===========

Release 1.0 is commit c442b2e. It was built in a fresh clone in the
project's folder, so that ``lock`` compared the limits with the locked copy.
The clone was made at commit ec2a603 and moved to c442b2e before its first
build finished, so make rebuilt synthesis, every layout stage and the
hand-off views from the RTL of c442b2e. Then, on that one build:

* ``make checks`` and ``make handoff-checks`` (the project's own checks and
  the checks of the hand-off views),
* ``signoff run signoff/iport.toml -j 10 --record``, which renewed
  ``runs/signoff.csv`` (SIGNOFF PASS, 30 checks passed, ``record`` not
  applicable since it wrote the figures),
* ``signoff run signoff/iport.toml -j 10 --release`` (SIGNOFF PASS).

``make signoff SIGNOFF_FLAGS="--record --release"`` stops at once, because
the command refuses both in one run ("CI and releases compare figures with
the record; write it in a run of your own"), so the two runs took its
place. ``signoff/pending`` holds no row.

Sign-off report of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  crossings    7 of 7 items passed, 289 s
    PASS  bench        16 of 16 items passed, 315 s
    PASS  slack        42 of 42 items passed, 421 s
    PASS  coverage     5 of 5 items passed, 442 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  power        4 of 4 items passed, 1044 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  mutants      2 of 2 items passed, 1206 s
            note: survivor 3 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 25 (all): rtl/vc_buffer.v:214: u_buffer.u_grant.waiting[10] stuck at 1 ...
            note: survivor 102 (control): rtl/route_lookup.v:62: '!rst_n' stuck at 0 ...
    PASS  ir           2 of 2 items passed, 1322 s
    PASS  clocks       16 of 16 items passed, 1694 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 48 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS iport: 31 passed; not applicable: frozen, antenna, levels

The other checks (placement, size, structure, grid, electrical, parasitics,
corners, rtl, macros, routing, exceptions, constrained, sdc) passed as
well. ``frozen`` has nothing to judge (no ECO configuration), the kit has
no antenna rules, and the block holds no hardened partition.

Own checks::

    PASS trace scan flops on chains: 13469 of 13469
    PASS shift chain 0: 256 of 256 bits after 1846 shifts, true
    PASS SLVT share: 0.00% (0 of 60789 cells, LVT 16898, RVT 43891, ...)
    PASS grid share M6: 23.9% of 2877 tracks (VDD 11.9%, VSS 11.9%, 64 strap segments)
    PASS grid share M7: 23.5% of 1824 tracks (VDD 11.5%, VSS 12.1%, 39 strap segments)
    PASS layers above M7: no shape on M8, M9, V7, V8, V9 (GDS 75, 80, 85, 90, 95) in iport
    PASS clock clk slow: 11088 sinks, 603 buffers, insertion 238.2 to 326.1 ps, skew 87.9 ps
    PASS clock rx_clk slow: 2397 sinks, 181 buffers, insertion 196.6 to 204.1 ps, skew 7.5 ps
    bench-stress: 0 of 201 seeds failed
    PASS bench-overflow-all-vcs
    checks: 0 of 8 failed
    PASS abstract and netlist ports: the same 633 signal pins and directions
    PASS abstract pins and layout labels: 835 pin shapes of 633 signals and 2 supplies each hold their label
    handoff-checks: 0 of 4 failed

The clock check's skew is over every sink of the tree, memories and
gated branches included; sign-off's port-register skew is 45.5 ps, the
worst of both clocks, against 55.6 ps.

============================ ================= =================
figure                       signoff-3         release-1.0
============================ ================= =================
setup WNS, SS                +92.9 ps          +41.3 ps
hold WNS, FF                 +4.4 ps           +5.5 ps
synthesized cells            40,921            46,537
placed cells                 51,252            60,789
registers                    11,436            13,477
floorplan utilization        49.77%            54.21%
static drop, worst rail      2.91% (VSS)       2.96% (VSS)
power, workload at TT        60.0 mW           62.3 mW
one-VC routing rate          0.077             0.500
coverage, lines / branches   99.3% / 99.6%     99.8% / 99.6%
mutants caught               27 of 30, 19/20   27 of 30, 19/20
============================ ================= =================

Slack, drop and power rest on the memories' typical-only views and are
estimates. The one-VC routing rate of signoff-3 is the overflow run's 13.00
cycles a packet. Nothing failed or was waived in these runs.
