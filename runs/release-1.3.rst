Release 1.3
===========

Release 1.3 holds 578 spare cells in its base layers and a scripted
metal-only change stage (runs/spares-1.rst, runs/rehearsal-1.rst), with
release 1.2's RTL and release 1.1's outline and pins. Its figures come from
commit 9c67654.

Two runs were made, each in a fresh clone in the project's folder, so that
``lock`` compared the limits with the locked copy, and each rebuilt
synthesis, every layout stage and the hand-off views:

* Record run, clone of 9c67654: ``make signoff SIGNOFF_FLAGS=--record
  THREADS=8`` gave SIGNOFF PASS and renewed ``runs/signoff.csv``, which
  commit c4ca980 holds. The project's own checks (10 of 10) and the checks
  of the hand-off views (4 of 4) passed in the same command. It took 48
  minutes beside the rehearsal's sign-off.
* Release run, clone of c4ca980: ``make signoff SIGNOFF_FLAGS=--release
  THREADS=8`` gave SIGNOFF PASS (32 checks pass, ``record`` 23 of 23 with
  the same figures), with every goal met, and the own checks and the checks
  of the hand-off views passing again (``checks: 0 of 10 failed``,
  ``handoff-checks: 0 of 4 failed``). It took 49 minutes beside the drc
  seeds.

Commits between 9c67654 and c4ca980 change run records, documents,
pictures and the recorded figures, none of which the flow reads. Later
commits change the metal-only change stage and its checks, which the
release's flow does not run, and documents.

Sign-off report of the record run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    6 of 6 items passed, 88 s
    PASS  frozen       3 of 3 items passed, 207 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  slack        42 of 42 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  coverage     5 of 5 items passed, 564 s
    PASS  bench        16 of 16 items passed, 585 s
    PASS  power        4 of 4 items passed, 991 s
    PASS  drc          3 of 3 items passed, 1327 s
    PASS  rtl          7 of 7 items passed, 1454 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  mutants      2 of 2 items passed, 1560 s
            note: survivor 4 (all): rtl/round_robin.v:17: bit 0 of a constant inverted ...
            note: survivor 19 (all): rtl/reset_sync.v:12: u_reset.u_rx_sync.first_stage is never reset
            note: survivor 104 (control): rtl/route_lookup.v:69: '!rst_n' stuck at 0 ...
    PASS  clocks       16 of 16 items passed, 1794 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 82 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iport: 31 passed; not applicable: antenna, levels, record

The other checks (rebuilt, placement, size, design, grid, parasitics,
electrical, corners, crossings, macros, routing, gatesim, constrained,
exceptions, sdc) passed as well. ``frozen`` compared the routed layout with
``flow/iport_pins.def``, release 1.1's outline and pins, and found no change
to a pin, to the pin order or to the outline. ``structure``, ``equiv``,
``rtl``, ``crossings``, ``constrained`` and ``gatesim`` passed with the
spare cells in the netlist and no allowance for them. ``faults`` planted the
seven bad inputs, the spare check's (the northern third's clusters removed)
among them, and each failed its check. The goals: ``placed_cells`` at most
56,578 (release 1.2's 56,000 and the 578 spares): 56,393; ``ir_drop_pct``
at most 2.5: 2.20; ``bench_skipped_route_decisions_per_cycle`` at least
0.5: 0.5; and the limits' throughput and die goals.

Sign-off report of the release run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 333 s
    PASS  coverage     5 of 5 items passed, 412 s
    PASS  bench        16 of 16 items passed, 456 s
    PASS  slack        42 of 42 items passed, 471 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  rtl          7 of 7 items passed, 827 s
    PASS  power        4 of 4 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1782 s
    PASS  clocks       16 of 16 items passed, 1784 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       7 of 7 items passed, 58 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS iport: 32 passed; not applicable: antenna, levels

The other checks passed as well, as in the record run, with the same
figures (setup +48.1 ps, hold +2.7 ps, 56,393 placed cells, 62.4 mW,
2.20%).

Own checks and checks of the hand-off views (record run)::

    PASS trace scan flops on chains: 14655 of 14655, 34 spare registers left out
    PASS grid share M6: 23.9% of 2877 tracks (VDD 12.0%, VSS 11.9%, 65 strap segments)
    PASS grid share M7: 23.5% of 1824 tracks (VDD 11.5%, VSS 12.1%, 39 strap segments)
    PASS clock clk slow: 12274 sinks, 723 buffers, insertion 198.2 to 265.2 ps, skew 67.0 ps, slew up to 89.6 ps
    PASS hold buffers: 1340 in 56393 placed cells, within the limit of 1500
    PASS spare count: 578 cells of 16 types in 34 clusters, as planned for 34
    PASS spare distance NAND2xp33: 32.70 um from u_ingress.u_fifo.g_entry[3].word[55]$_DFF_P_, over 14663 registers, limit 35.0 um
    PASS spare fix distance DFFASRHQNx1: 25.89 um from u_buffer.u_lookahead.g_vc[5].queue[4][5]$_DFFE_PP_, over 7394 registers, limit 28.0 um
    PASS spare inputs tied: 1292 inputs, each on a tie cell of its own cluster
    PASS spare outputs free: 510 outputs, none drives a load or a port
    PASS spare clock pins tied: 102 clock pins of registers and clock gates, none on a clock tree
    PASS spare scan pins tied: 102 scan inputs and enables, none on a scan chain
    bench-stress: 0 of 201 seeds failed
    PASS bench-overflow-all-vcs
    checks: 0 of 10 failed
    PASS abstract pins and layout labels: 835 pin shapes of 633 signals and 2 supplies each hold their label
    handoff-checks: 0 of 4 failed

The spare check measured every type (the largest distances from a register
of the logic to a spare of each type lie between 30.70 um and 32.70 um, from
a register of the fix units between 24.03 um and 25.89 um). ``make
pin-table`` on the record run's abstract rewrites ``doc/pins.rst`` with no
change, and ``make spare-table`` writes ``doc/spares.rst``. The largest
difference between the two-instance parent design and flat timing is 5.5 ps,
on the hold of the credit return outputs at FF, against 10 ps; the link
inputs' hold at FF is +0.5 ps in the parent.

========================================= ================== ==================
figure                                    release 1.2        release 1.3
========================================= ================== ==================
setup WNS, SS                             +59.9 ps           +48.1 ps
hold WNS, FF                              +8.0 ps            +2.7 ps (link input)
port-register skew                        36.8 ps            15.9 ps
clock-pin slew, TT                        32.7 ps            30.7 ps
mean clock arrival ``clk``, SS / FF       233.2 / 139.0 ps   225.3 / 134.0 ps
mean clock arrival ``rx_clk``, SS / FF    203.6 / 125.9 ps   195.9 / 121.5 ps
synthesized cells                         49,931             49,931
placed cells                              55,850             56,393
placed cells without spares               55,850             55,815
spare cells (area)                        none               578 (69.4 um2)
registers of the logic                    14,663             14,663
hold buffers (routed netlist)             1,164              1,340
cell area                                 9,222.2 um2        9,285.3 um2
utilization of the core                   67.1%              67.4%
wire length                               395,102 um         395,210 um
global route reserves, M2 / M3            0.15 / 0.05        0.20 / 0.10
static drop, VDD                          2.15% (15.1 mV)    2.20% (15.4 mV)
static drop, VSS                          2.09% (14.7 mV)    2.09% (14.6 mV)
power, workload at TT                     62.6 mW            62.4 mW
memories' share of the power              47.0 mW            47.0 mW
routing rate, bursts over the queue       0.500              0.500
coverage, lines / branches                99.8% / 99.8%      99.8% / 99.8%
mutants caught                            28 of 30, 19/20    28 of 30, 19/20
========================================= ================== ==================

Slack, drop and power rest on the memories' typical-only views and are
estimates. The worst points of the drop are a clock buffer by route table 1
(VDD) and data memory 2 (VSS). The global route ended without overflow with
the reserves of release 1.1, which release 1.2 had lowered
(runs/spares-1.rst), and the router left no violation. The hold of +2.7 ps
is on the link input ``link_data[59]`` at FF, where the budget lets the data
change at the registers' mean clock arrival; release 1.2 had +8.0 ps.

The layout picture (runs/route.png, spare clusters in green) and the drop
pictures (runs/ir_vdd.png, runs/ir_vss.png, on the 0 to 22 mV scale of the
releases before) are drawn from the record run.

What drc, lvs and rtl checked
-----------------------------

``drc``, ``lvs`` and ``rtl`` passed in both runs, but none of them covers
the whole block, and this says what each looked at and what it left out.

DRC. The kit has no sign-off deck, so ``drc`` runs the flow's KLayout deck,
and not on the whole die: the die is cut into 12 columns and 19 rows, 228
windows of 9.729 x 9.692 um, and the deck runs on a drawn sample of 46 of
them (36 or a fifth, whichever is more). The record run drew 46. ``make
drc-seeds`` then ran ``drc`` on the record run's routed layout with four
further seeds, each with its own output folder, and
``scripts/drc_windows.py`` placed each run's windows on the die's grid from
the window files' shapes:

======= ======= ================= ============== ================ ========
run     windows new to the union  union          judged markers   time
======= ======= ================= ============== ================ ========
record  46      46                46 (20.2%)     0                1,327 s
seed 11 46      33                79 (34.6%)     0                1,116 s
seed 12 46      29                108 (47.4%)    0                981 s
seed 13 46      21                129 (56.6%)    0                1,161 s
seed 14 46      11                140 (61.4%)    0                1,151 s
======= ======= ================= ============== ================ ========

Each seed ended in SIGNOFF PARTIAL with ``drc`` passed. The five samples
together cover 140 of the 228 windows (61.4%); the other 88 were never
checked, and a marker there would not have been seen. The samples overlap
more with each seed (seed 14 brought 11 new windows). No window of column
9 (x 87.561 to 97.290 um), which lies over the data memories, was drawn in
any run. The window map is in ``build/signoff/drc_windows.txt`` of the
record run's build.

Markers in rules that stock ASAP7 blocks break too are counted
(``drc_stock_markers``) and not judged; any other marker fails the check.
The record run's sample held 110,674 such markers in 17 rules: the via
arrays of the power grid under wide straps (V2.M3.AUX.2 37,387, V3.M4.AUX.2
2,798, V4.M5.AUX.2 23,339, V5.M6.AUX.2 25,794, V6.M7.AUX.2 12,197), spacing
inside and between the kit's cells (LIG.S.4-5 3,376, M1.S.2 3,392, V0.S.1
107, GATE.S.1 11, GATE.ACTIVE.S.4 1, LIG.LISD.S.7 96, LIG.SDT.S.8 11,
V1.S.4 19) and wire spacing that the technology LEF does not hold (M4.S.3
60, M4.S.4 38, M4.S.5 1,693, M5.S.5 355). The seeds found 105,757 to
119,949 each, in the same rules or fewer, and none in a judged rule. A real
fault in one of those rules, such as two M4 wires too close, would be
counted among them and pass.

LVS. ASAP7 has no LVS deck, and ``lvs`` extracts no device: it holds each
cell's layout in the GDS to its library's and traces the GDS's metal and
vias to every pin, supplies too, over the whole die. It found no open among
57,914 nets and no short, every one of the 635 ports labelled on its pin,
every n-well at a tap and no device shape drawn over the cells. It compares
no transistor; the cells are taken as right because their layouts are the
kit's.

RTL. ``rtl`` compares the routed netlist with the RTL register by register
in functional mode (``scan_en`` and ``test_mode`` at 0, scan outputs not
compared). It proved all 296 outputs, the clocks, resets and sets of all
14,663 registers and all 512 memory inputs, and the next state of 14,629
registers. It did not prove 34 of its 44,797 compare points, which rest on
64 random runs of 20,000 cycles that showed no difference: ``push_valid``,
``push_vc``, ``push_port``, ``push_dim``, ``push_out_vc`` and
``push_listed`` of grant control (16 bits, the request that request control
chose, a cycle later), ``next_request`` of VCs 0, 1, 2 and 7 in request
control (16 bits, the next packet to request) and the look-ahead's
``paused`` of VCs 0 and 1. All lie in the request path, behind the choice
among eight VCs by 6-bit packet numbers. The command's solver neither
proved them equal nor found a difference within its limit of 3,000
conflicts a node (``&fraig -C 3000``, ``&sat -C 3000`` in the check's
command line), and lists them as undecided in ``points.txt``; why this
logic exceeds the limit after synthesis was not found. ``equiv`` proved the
routed netlist equal to the synthesized one at every point, so the gap lies
between the RTL and synthesis. A random run is a test, not a proof; the
bench passes through the same logic, also as a test. Release 1.2 left 33
points of the same logic undecided (``last_vc`` and ``lookup_wait`` in
place of some ``next_request`` bits).

Memories. The eight memories have no GDS and are black boxes in every check
named here: ``drc`` and ``lvs`` see their LEF pins, and check spacing and
shorts from the block's metal to them, but nothing inside; ``rtl`` and
``equiv`` compare them at their pins, and what a memory stores and returns
is left to simulation with the project's memory models.
