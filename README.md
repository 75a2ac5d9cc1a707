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

The figures below come from commit 25722d9, release 1.8, which mends the
lookup wait of a VC whose own request is chosen in the cycle of a lookup
refusal, so that bursts over a full route queue are routed at 0.5 again,
and takes out hold buffers in front of the memories that the routed wires
do not need (Status). For each grade a fresh clone in the project's folder
ran `make signoff SIGNOFF_FLAGS=--record` (with `GRADE=1000mhz` for the
faster grade), which rebuilt synthesis, every layout stage and the hand-off
views and renewed that grade's rows of `runs/signoff.csv` (commit
7f666ad). Both gave SIGNOFF PASS (31 checks pass; antenna, levels and
record not applicable), with their own checks (11 of 11) and the checks of
their hand-off views (4 of 4). The release runs (`--release`) of 7f666ad
were not run ([runs/release-1.8.rst](runs/release-1.8.rst)). Releases are
named by their commits in the table Releases of
[runs/README.rst](runs/README.rst): release 1.0 is c442b2e, 1.1 is
9c10839, 1.2 is b4e36f0, 1.3 is 9c67654, 1.4 is 7bd4802, 1.5 is 24121c0,
1.6 is f02fc16, 1.7 is e2ce2f3 and 1.8 is 25722d9. To rebuild a release,
clone the repository into the project's folder, check out the release's
commit and run `make signoff` (and `make signoff GRADE=1000mhz` from
release 1.4 on). Memory timing and power rest on typical-only views, so
slack, power and IR drop are estimates.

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
| status | SIGNOFF PASS with `--release` | SIGNOFF PASS in the record run; `--release` not run | SIGNOFF PASS in the record run; `--release` not run |
| core clock `clk`, setup at SS, func | 1.111 ns / 1.0 ns | +50.4 ps WNS, TNS 0 | +38.3 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met | met |
| hold at FF (and SS, TT), func and shift | 0 | +2.6 ps worst | +3.0 ps worst |
| hold at the link inputs, FF (flat timing; hand-off parent design) | release 1.2's +8.0 ps or more | +18.5 ps; +14.6 ps | +15.2 ps; +11.8 ps |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off passes; hand-off models within 7.9 ps of flat timing | sign-off passes; hand-off models within 7.9 ps of flat timing |
| clock skew at port registers | 5% of the period | 14.8 ps (limit 55.6 ps) | 20.7 ps (limit 50.0 ps) |
| clock-pin slew at TT | 60 ps | 32.0 ps | 30.7 ps |
| outline (die area) | 21,498 um2, frozen | release 1.1's, `frozen` passes | release 1.1's, `frozen` passes |
| placed cells, with and without the 578 spares | at most 56,578 with them | 56,181 and 55,603 | 56,534 and 55,956 |
| spare cells, largest distance from a register (all / fix units) | 35 / 28 um | 30.1 um (all) | 34.9 um (all) |
| hold buffers in the routed netlist | at most 1,500 | 750 | 827 |
| SLVT cells | at most 25% | 0 | 421 of 56,534 (0.74%) |
| signal layers | M2 to M7 | sign-off `routing` pass, GDS check pass | the same |
| global route overflow | none | 0 | 0 |
| grid track share on M6 / M7 | 25% | 23.9% / 23.5% | 23.9% / 23.5% |
| static IR drop at TT, VDD / VSS | 2.5% for the block (3% a rail) | 2.28% (16.0 mV), worst rail | 2.48% (17.3 mV), worst rail |
| power (workload, TT), of which memories; leakage | none | 63.3 mW, 47.1 mW; 1.60 mW | 68.7 mW, 51.1 mW; 1.61 mW |
| link, crossbar, routing throughput; routing rate of bursts over a full route queue | 1.0, 1.0, 0.5; 0.5 | 1.0, 1.0, 0.534; 0.500, and 0.500 in `burst_turns` | 1.0, 1.0, 0.562; 0.500 and 0.500, at 1.0 ns |
| header to allocator request, uncontended | 9 core cycles | 6 in the plan's pipeline; the bench holds every uncontended request to 6 (count not read in release 1.8) | 6, the same at 1.0 ns |
| coverage of lines and branches; mutants caught (all / control) | 90%; 85% / 70% | 99.8%, 99.6%; 28 of 30 / 19 of 20 | 99.8%, 99.6%; 28 of 30 / 19 of 20 |

All slack, power and drop figures are sign-off's from the record runs of
25722d9 and rest on the memories' typical-only views, so they are
estimates. The link inputs' hold comes from the hand-off checks of the same
runs.

## Status

Release 1.8 (25722d9): both grades give SIGNOFF PASS in their record
runs, with own checks 11 of 11 and hand-off checks 4 of 4. The release
runs with `--release` were not run, so release 1.8 is not yet signed off
as a release. Release 1.7 (e2ce2f3) is the last release signed off with
`--release`.

Closed in release 1.8 (runs/lookup-wait-1.rst, runs/memory-hold-1.rst):

- A request chosen in the cycle of its VC's lookup refusal now clears the
  VC's lookup wait, as it clears the look-ahead's pause, so a VC that
  reads on never takes a lookup turn and never holds the kept pool slot
  (plan, Pipeline). `burst_turns`, also run at the end of
  `allocator_latency`, sends fixed orders of single-word bursts over a
  full route queue with grants one cycle late; release 1.7 fell to 0.4588
  to 0.4732 in 7 to 15 of 64 bursts, and 25722d9 holds 0.5 in all, at
  eight and six VCs and both periods. An RTL assertion reports a header
  taken while its VC waits.
- The ECO stage takes out hold buffers in front of the memories where the
  routed timing leaves every memory pin 12 ps or more of hold slack
  without them: 55 at 900 MHz and 77 at 1.0 GHz, which brings the
  1.0 GHz grade under the placed-cell goal.
- The interface specification gives 0.70 for the link rate across VCs at a
  256 ns round trip with packets of two to twelve words; 24 long draws on
  the mended RTL gave 0.6965 to 0.7182 (runs/link-round-trip-1.rst).
- The buffer model follows the mended rule, lets the look-ahead hold a
  skipped header's read so that a refusal can meet its VC's own request,
  and checks that a VC waits only while it is paused; `make model` passes
  its six runs, and the old rule fails the new invariant after 9 cycles
  (`make model-refusal-wins`).

What sign-off checked and what it did not:

- `drc` ran the kit's flow deck on its sample of 46 of the die's 228
  windows of 10 um in each grade, with no marker in a judged rule. Markers
  in the 16 rules that stock ASAP7 blocks also break are counted and not
  judged. `make drc-seeds` ran four more seeds on each record build and
  covered 137 (900 MHz) and 138 (1.0 GHz) of the 228 windows, with no
  marker in a judged rule.
- `lvs` traced metal and vias to every pin and compared each cell's layout
  with the kit's; it extracts no device, since the kit has no LVS deck.
- `rtl` proved the next states of 14,808 of 14,833 registers (14,785 in
  the 1.0 GHz grade) and left the rest to 64 random runs of 20,000 cycles;
  `equiv` proved the routed netlists equal to the synthesized ones.
- The memories have no GDS and typical-only timing: they are black boxes in
  `drc`, `lvs`, `rtl` and `equiv`, and the figures through them are
  estimates. The flow extracts one SPEF for all corners.

Open:

- The release runs of 7f666ad with `--release` and `make drc-seeds` were
  not run on release 1.8, and `make test` was not run on its last commit.
- Synthesis draws its cells anew with any change of the RTL. The placed
  cells are 397 (900 MHz grade) and 44 (1.0 GHz grade) under the goal.
- `make bench-advance-orders` fails, because its script does not reach 10
  and 11 orders at 1.111 ns (eight and six VCs) and 180 and 175 at 1.0 ns,
  each with the third packet's header two link cycles late, and it counts
  an order not reached as a failure. No reached order failed. It runs
  outside `make test` and `make checks`, and takes exact grant leads of two
  and three cycles only for the last packet.
- `burst_turns` reaches the fault only through orders found by search,
  which depend on the block's timing as in release 1.7; a later change of
  the RTL can move the failing points.
- The buffer model has one pool slot and no read priorities beyond the
  held read, so it checks neither the kept slot's fairness nor the read
  choice's bound.
- A tail entry that the peek returns in the cycle of its packet's request
  is not used for it, and the request goes out with length 0 and an end
  notice (a packet of sixteen words or more).
- Mutants 8 (the refill rotation in read control), 19 and 103 (control)
  survived the sign-off draw. Mutant 8, run beside the RTL in 145 runs of
  the bench, stress, directed and sweep tests (6.1 million cycles at eight
  VCs), left every port trace the same; a case built to reach it moves only
  the start of a packet granted one cycle before the tail ahead, which the
  specification's Grants section leaves free, so no test was written.
  Release 1.5's mutant 25 has no port-visible effect and no test.
- Thin margins in the 1.0 GHz grade: the drop is 2.48% against 2.5%, and
  the largest spare distance 34.9 um against 35 um. The workload's routing throughput in the
  900 MHz grade stays at 0.534 (limit 0.5), below release 1.5's 0.561, and
  which change moved it was not traced.
- The rehearsal's metal-only change on release 1.4's layout stopped in the
  change stage (runs/rehearsal-2.rst) and was not run on releases 1.5 to
  1.8.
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
checks. `make bench-advance-orders` runs the sweep of some 30,000 orders of
packets granted in advance at eight and six VCs, with the RTL assertions
on (see Open). `make drc-seeds` runs sign-off's `drc` on four further seeds of the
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
