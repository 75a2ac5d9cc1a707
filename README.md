# iport

`iport` is one input port of a 64-port HyperX cluster switch (45 network ports
in three dimensions of 16 switches, and 19 terminal ports). It receives packets
from one link on its own clock, routes each packet with dimension-adaptive
routing from three route tables and a congestion tracker fed by the switch's
credit bus, buffers the words of eight virtual channels in four two-port
memories, and sends them to the crossbar when the central allocator grants.
It is built on ASAP7 with M8 and M9 removed and is placed 64 times in the
switch. It comes in two speed grades from the same RTL, flow and frozen
abstract: the core clock at 900 MHz at the slow corner (`make`) and at
1.0 GHz (`make GRADE=1000mhz`), both with the link's 781.25 MHz receive
clock.

<img src="runs/route.png" width="150" alt="routed iport, 900 MHz grade, with its 34 spare cell clusters marked in green: route tables by the north edge, data memory column in the east with the sideband memory at its south end">

The figures below come from commit f02fc16, release 1.6, which requests a
packet whose route and length lie behind a VC's full look-ahead, holds
`credit_ready` low for 284 core cycles after each fall, and brings both
grades' placed cells back under the goal (Status). For each grade a fresh
clone in the project's folder ran `make signoff SIGNOFF_FLAGS=--record`
(with `GRADE=1000mhz` for the faster grade), which rebuilt synthesis, every
layout stage and the hand-off views and renewed that grade's rows of
`runs/signoff.csv` (commit db7788a). Both gave SIGNOFF PASS (31 checks
pass; antenna, levels and record not applicable), with their own checks
(11 of 11) and the checks of their hand-off views (4 of 4). Then `make
signoff SIGNOFF_FLAGS=--release` on fresh clones of db7788a gave
SIGNOFF PASS in both grades (32 checks pass, `record` 23 of 23 with the same
figures), with own checks 11 of 11 and hand-off checks 4 of 4 ([runs/release-1.6.rst](runs/release-1.6.rst)). Releases are
named by their commits in the table Releases of
[runs/README.rst](runs/README.rst): release 1.0 is c442b2e, 1.1 is 9c10839,
1.2 is b4e36f0, 1.3 is 9c67654, 1.4 is 7bd4802, 1.5 is 24121c0 and 1.6 is
f02fc16. To rebuild a release, clone the repository into the project's
folder, check out the release's commit and run `make signoff` (and `make
signoff GRADE=1000mhz` from release 1.4 on). Memory timing and power rest
on typical-only views, so slack, power and IR drop are estimates.

Both grades share the RTL, the outline and pins of release 1.1 (sign-off's
`frozen` check holds them to `flow/iport_pins.def` in both), the 578 spare
cells and the metal-only change stage. The 1.0 GHz grade differs in its
constraints (`constraints/grade_1000mhz.sdc`, read ahead of the functional
and shift constraints), its design description (`design_1000mhz.json`),
its sign-off configuration (`signoff/iport_1000mhz.toml` with the locked
`signoff/iport_1000mhz.limits.toml`) and its flow settings
(`flow/grade_1000mhz.tcl`: SLVT cells for setup repair and SLVT fillers).
What differs for the switch is in doc/integration.rst, section Speed
grades.

| target | limit | 900 MHz grade | 1.0 GHz grade |
|---|---|---|---|
| status | SIGNOFF PASS with `--release` | SIGNOFF PASS in the record run and with `--release` | SIGNOFF PASS in the record run and with `--release` |
| core clock `clk`, setup at SS, func | 1.111 ns / 1.0 ns | +52.6 ps WNS, TNS 0 | +28.1 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met | met |
| hold at FF (and SS, TT), func and shift | 0 | +2.9 ps worst | +1.9 ps worst |
| hold at the link inputs, FF (flat timing; hand-off parent design) | release 1.2's +8.0 ps or more | +11.4 ps; +9.6 ps | +16.0 ps; +11.9 ps |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off passes; hand-off models within 5.0 ps of flat timing | sign-off passes; hand-off models within 7.9 ps of flat timing |
| clock skew at port registers | 5% of the period | 29.3 ps (limit 55.6 ps) | 17.1 ps (limit 50.0 ps) |
| clock-pin slew at TT | 60 ps | 35.6 ps | 29.4 ps |
| outline (die area) | 21,498 um2, frozen | release 1.1's, `frozen` passes | release 1.1's, `frozen` passes |
| placed cells, with and without the 578 spares | at most 56,578 with them | 56,180 and 55,602 | 56,334 and 55,756 |
| spare cells, largest distance from a register (all / fix units) | 35 / 28 um | 34.9 / 24.8 um | 33.9 / 25.0 um |
| hold buffers in the routed netlist | at most 1,500 | 824 | 843 |
| SLVT cells | at most 25% | 0 | 603 of 56,334 (1.07%) |
| signal layers | M2 to M7 | sign-off `routing` pass, GDS check pass | the same |
| global route reserves on M2 and M3 | none | 0.15 and 0.0 after one overflow at 0.20 and 0.05, no overflow | 0.20 and 0.05, no overflow |
| grid track share on M6 / M7 | 25% | 23.9% / 23.5% | 23.9% / 23.5% |
| static IR drop at TT, VDD / VSS | 2.5% for the block (3% a rail) | 2.17% (15.2 mV) / 2.11% (14.8 mV) | 2.38% (16.6 mV) / 2.29% (16.1 mV) |
| power (workload, TT), of which memories; leakage | none | 62.8 mW, 47.1 mW; 1.60 mW | 69.2 mW, 51.1 mW; 1.61 mW |
| link, crossbar, routing throughput; routing rate of bursts over a full route queue | 1.0, 1.0, 0.5; 0.5 | 1.0, 1.0, 0.534; 0.500 | 1.0, 1.0, 0.562; 0.500, at 1.0 ns |
| header to allocator request, uncontended | 9 core cycles | 6 in the plan's pipeline; the bench holds 1,167 uncontended requests to 6 | 6; the bench holds 1,299 to 6, at 1.0 ns |
| coverage of lines and branches; mutants caught (all / control) | 90%; 85% / 70% | 99.8%, 99.6%; 28 of 30 / 19 of 20 | 99.8%, 99.6%; 28 of 30 / 19 of 20 |

All slack, power and drop figures are sign-off's from the record runs of
f02fc16 and rest on the memories' typical-only views, so they are
estimates. The link inputs' hold comes from the hand-off checks of the same
runs.

## Status

Signed off: both grades of release 1.6 (f02fc16), with SIGNOFF PASS in
their record runs and with `--release`. Releases 1.4 and 1.5 are
superseded.

Closed in release 1.6 (runs/release-1.6.rst, runs/peek-1.rst,
runs/cells-1.rst):

- A routed packet that was four or more past its VC's next request when
  its route came back or its tail was written is now requested while older
  packets that the allocator holds fill its VC's sixteen look-ahead
  entries. The look-ahead's peek reads on past a full VC without keeping
  the entries, in cycles in which no read is urgent and neither the leaving
  nor the next granted VC wants one (plan, Pipeline). `full_lookahead`
  requests B one cycle after A; a review with new stress tests found two
  faults, both mended (doc/design_review.rst).
- `credit_ready` stays low for 284 core cycles after each fall, at least
  284 ns in both grades, so the 1.0 GHz grade's long link run passes and
  its pending rows are gone. The interface specification's Credit flow and
  Resets give the new count.
- Placed cells are under the goal in both grades: global placement keeps
  no buffers of its own repair passes, and the scan enable tree takes 48
  flops or 16 other loads a net (runs/cells-1.rst). The electrical repair
  now also covers the nets behind `test_mode`, and the link capture leaves
  may move up one tree level in both grades.
- New directed tests: `advance_behind_single` and `late_grant_gap` for
  release 1.5's faults 4 and 5 (the random-search phases no longer reach
  them on this RTL), `late_route` (the newest closed packet's number,
  mutant 3 of release 1.5's draw, which this release's draw catches) and `self_behind_skipped` (`SELF` written
  while a header that found room skips behind an unrouted one).

What sign-off checked and what it did not:

- `drc` ran the kit's flow deck on its sample of 46 of the die's 228
  windows of 10 um in each grade; `make drc-seeds` ran four more seeds on each record build and
  covered 137 (900 MHz) and 139 (1.0 GHz) of the 228 windows, with no marker
  in a judged rule. Markers in the 16 rules that
  stock ASAP7 blocks also break are counted and not judged.
- `lvs` traced metal and vias to every pin and compared each cell's layout
  with the kit's; it extracts no device, since the kit has no LVS deck.
- `rtl` proved the next states of 14,770 of 14,809 registers (14,766 in
  the 1.0 GHz grade) and left the rest to 64 random runs of 20,000 cycles;
  `equiv` proved the routed netlists equal to the synthesized ones.
- The memories have no GDS and typical-only timing: they are black boxes in
  `drc`, `lvs`, `rtl` and `equiv`, and the figures through them are
  estimates. The flow extracts one SPEF for all corners.

Open:

- Synthesis draws its cells anew with any change of the RTL, by some 500
  cells either way, and the placed cells stand 398 (900 MHz grade) and 244 (1.0 GHz grade) under the goal.
- The peek takes the sideband read port only in cycles that no urgent or
  leaving-VC read wants, so while granted packets use every read a packet
  behind a full VC waits. A tail entry that the peek returns in the cycle
  of its packet's request is not used for it, and the request goes out
  with length 0 and an end notice (a packet of sixteen words or more). The
  protocol models do not model the look-ahead's depth, so the peek is
  outside them.
- Mutants 4, 19 and 103 (control) survived the sign-off draw. No test shows release
  1.5's mutant 25 (VC 5's count of waiting requests) at the ports: run
  beside the RTL on the same inputs, it moved only what the specification
  leaves free, the order of requests between VCs and the start of packets
  granted late.
- Thin margins: the 900 MHz grade's farthest register lies 34.9 um from a
  spare NAND2xp33 against the 35 um bound, and the worst hold is +2.9 ps
  and +1.9 ps. The workload's routing throughput fell from 0.561 to 0.534
  in the 900 MHz grade (limit 0.5), and which change moved it was not
  traced.
- The rehearsal's metal-only change on release 1.4's layout stopped in the
  change stage (runs/rehearsal-2.rst) and was not run on releases 1.5 and
  1.6.
- From earlier reviews: every spare gate is RVT, so a metal-only fix in
  the 1.0 GHz grade on a path that SLVT closed needs some 13 ps a gate of
  slack. Five of a cluster's eleven spare logic types are xp33 cells, a
  per-VC change of more than two registers reaches clusters beyond the
  28 um bound, and a used spare register is on no scan chain.
- The drop's split leaves the switch 0.5% of each rail, and no
  switch-level estimate backs the split yet.
- The sign-off command refuses `--record` and `--release` in one run, so
  each grade's release takes two runs.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench again with the RTL assertions on and its failing run, ten
seeds of the stress test, eight runs of the look-ahead peek's stress and
directed tests (`bench-peek-slice`), the long-packet case on every VC, every
bench run and the directed tests of request control and the look-ahead at
six VCs with the RTL assertions on (`bench-six-vcs`), the flow
from synthesis through placement, the equivalence check of the placed
netlist, the early sign-off check on the placed design, the 1.0 GHz grade's
early sign-off check on the synthesized netlist (`early-grade`), the check
that `design_1000mhz.json` is `design.json` with the grade's clock, and the
floorplan and scan check with its failing run. `make` builds the 900 MHz grade through the routed GDS,
the ECO stage and the hand-off views in `build/flow/handoff/`, and
`make signoff` runs its whole sign-off, the project's own checks
(`make checks`, with all 201 stress seeds and the 160 peek runs) and the checks of the hand-off
views (`make handoff-checks`). The own checks cover the scan shift through
every chain, unknown control outputs after reset, the SLVT share, the grid
track share, GDS shapes above M7, the clock trees on the routed database's
extracted wires, the hold buffers of the routed netlist (at most 1,500), the
spare cells of the routed database (`make check-spares`), and the stress and
long-packet runs. `make metal-eco METAL_ECO_CHANGE=FILE` applies a
metal-only change to the routed database on spare cells (`make
metal-eco-test` shows it refuse a bad change), and `make
rehearsal-signoff` runs the rehearsal in `rehearsal/` with its sign-off
checks. `make drc-seeds` runs sign-off's `drc` on four further seeds of the
routed layout and reports the windows that the runs covered. `make
spare-table` and `make layout-picture` write `doc/spares.rst` and
`runs/route.png` from the routed layout. Every target takes `GRADE=1000mhz`
for the 1.0 GHz grade, which builds into `build-1000mhz/` and writes
`doc/spares_1000mhz.rst`, `runs/route_1000mhz.png` and
`runs/ir_*_1000mhz.png`; `make grade-timing GRADE=1000mhz
GRADE_TIMING_FROM=build/flow` times the 900 MHz grade's routed netlist at
the faster grade's constraints. `make pin-start` writes the outline and
pins that the pins stage keeps (`flow/iport_pins.def`) from a release's
routed database, and is run only to renew the abstract for a new switch
layout. `make drop-pictures` draws the static drop of each rail from a
sign-off run's maps (`runs/ir_vdd.png`, `runs/ir_vss.png`). `make model` runs the protocol and network
models (outside CI, needs the `rumur` package).

The block needs the sign-off command `signoff`, whose SIGNOFF PASS alone signs
the block off, the ASAP7 kit with the OpenROAD flow scripts' platform
(`$FLOW_HOME`), OpenROAD, KLayout and the four tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file, top `iport.v` |
| `tb/` | the testbench and its reference model |
| `views/` | views of the two-port memories (generated by `scripts/make_sram_views.tcl`) and memory models |
| `constraints/` | constraints for the `func` and `shift` modes, and the 1.0 GHz grade's core period |
| `flow/` | the layout flow, one script per stage |
| `scripts/` | the derived seven-layer stack, the project's own checks, the hand-off checks and pin table, the layout picture |
| `model/` | Murphi models of the credit protocol, the buffer pipeline and the VC order across four switches |
| `signoff/` | sign-off configurations and locked limits of both grades, supply feed points |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the pin table and the spare cell tables of both grades |
| `runs/` | the run table, run records and the layout pictures |
| `rehearsal/` | the rehearsal of a metal-only change: RTL patch, change file, its own bench case; not part of the block |
| `tests/cases/` | bad inputs that each own check must fail on |
