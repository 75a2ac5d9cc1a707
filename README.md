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

The figures below come from commit e2ce2f3, release 1.7, which gives every
sideband read that a VC needs the look-ahead's read port within a bound
under any load, keeps the rule for packets granted in advance in two more
orders, and synthesizes four draws and keeps the best (Status). For each
grade a fresh clone in the project's folder ran `make signoff
SIGNOFF_FLAGS=--record` (with `GRADE=1000mhz` for the faster grade), which
rebuilt synthesis, every layout stage and the hand-off views and renewed
that grade's rows of `runs/signoff.csv` (commit 288e71a). Both gave SIGNOFF
PASS (31 checks pass; antenna, levels and record not applicable), with
their own checks (11 of 11) and the checks of their hand-off views (4 of
4). Then `make signoff SIGNOFF_FLAGS=--release` on fresh clones of
288e71a gave SIGNOFF PASS in both grades (32 checks pass, `record` 23 of 23
with the same figures), with own checks 11 of 11 and hand-off checks 4 of
4 ([runs/release-1.7.rst](runs/release-1.7.rst)). Releases are named by their commits in the table
Releases of [runs/README.rst](runs/README.rst): release 1.0 is c442b2e, 1.1
is 9c10839, 1.2 is b4e36f0, 1.3 is 9c67654, 1.4 is 7bd4802, 1.5 is
24121c0, 1.6 is f02fc16 and 1.7 is e2ce2f3. To rebuild a release, clone
the repository into the project's folder, check out the release's commit
and run `make signoff` (and `make signoff GRADE=1000mhz` from release 1.4
on). Memory timing and power rest on typical-only views, so slack, power
and IR drop are estimates.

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
| core clock `clk`, setup at SS, func | 1.111 ns / 1.0 ns | +59.4 ps WNS, TNS 0 | +43.0 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met | met |
| hold at FF (and SS, TT), func and shift | 0 | +4.1 ps worst | +1.9 ps worst |
| hold at the link inputs, FF (flat timing; hand-off parent design) | release 1.2's +8.0 ps or more | +14.6 ps; +12.1 ps | +18.6 ps; +17.9 ps |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off passes; hand-off models within 7.9 ps of flat timing | sign-off passes; hand-off models within 7.9 ps of flat timing |
| clock skew at port registers | 5% of the period | 22.2 ps (limit 55.6 ps) | 22.0 ps (limit 50.0 ps) |
| clock-pin slew at TT | 60 ps | 32.5 ps | 32.7 ps |
| outline (die area) | 21,498 um2, frozen | release 1.1's, `frozen` passes | release 1.1's, `frozen` passes |
| placed cells, with and without the 578 spares | at most 56,578 with them | 56,449 and 55,871 | 56,548 and 55,970 |
| spare cells, largest distance from a register (all / fix units) | 35 / 28 um | 29.9 / 24.1 um | 30.5 / 24.8 um |
| hold buffers in the routed netlist | at most 1,500 | 947 | 649 |
| SLVT cells | at most 25% | 0 | 398 of 56,548 (0.70%) |
| signal layers | M2 to M7 | sign-off `routing` pass, GDS check pass | the same |
| global route reserves on M2 and M3 | none | 0.20 and 0.05, no overflow | 0.15 and 0.0 after one overflow at 0.20 and 0.05, no overflow |
| grid track share on M6 / M7 | 25% | 23.9% / 23.5% | 23.9% / 23.5% |
| static IR drop at TT, VDD / VSS | 2.5% for the block (3% a rail) | 2.20% (15.4 mV) / 2.14% (15.0 mV) | 2.42% (16.9 mV) / 2.35% (16.4 mV) |
| power (workload, TT), of which memories; leakage | none | 63.3 mW, 47.0 mW; 1.60 mW | 68.2 mW, 51.1 mW; 1.61 mW |
| link, crossbar, routing throughput; routing rate of bursts over a full route queue | 1.0, 1.0, 0.5; 0.5 | 1.0, 1.0, 0.534; 0.500 | 1.0, 1.0, 0.562; 0.500, at 1.0 ns |
| header to allocator request, uncontended | 9 core cycles | 6 in the plan's pipeline; the bench holds 1,246 uncontended requests to 6 | 6; the bench holds 1,321 to 6, at 1.0 ns |
| coverage of lines and branches; mutants caught (all / control) | 90%; 85% / 70% | 99.8%, 99.6%; 28 of 30 / 19 of 20 | 99.8%, 99.6%; 28 of 30 / 19 of 20 |

All slack, power and drop figures are sign-off's from the record runs of
e2ce2f3 and rest on the memories' typical-only views, so they are
estimates. The link inputs' hold comes from the hand-off checks of the same
runs.

## Status

Signed off: both grades of release 1.7 (e2ce2f3), with SIGNOFF PASS in
their record runs and with `--release`. Release 1.6 is superseded.

Closed in release 1.7 (runs/release-1.7.rst, runs/read-choice-1.rst):

- A VC whose oldest unrequested packet waits for its header or tail entry
  now gets sideband reads right after the urgent reads, and the peek for
  such a VC behind them, so a routed packet gets its length, and its
  request, within a bound under any load (plan, Look-ahead read choice).
  `unread_tail` requests the packet at most 102 cycles after its turn,
  where release 1.6 took 4,550 cycles and more.
- A skipped header refused by the full lookup pool waits for its VC's
  turn, and the last free slot is kept for that VC; slots as near to their
  VC's next request take turns at the pool's offer (plan, Pipeline).
  `skipped_under_load` passes 24 rounds, where release 1.6 held VC 0's
  header for as long as the other VCs kept sending.
- Packets granted in advance start after the tail before them in the two
  orders that release 1.6 missed (`advance_after_pair`,
  `advance_new_requests`). The sweep `make bench-advance-orders` runs
  30,800 orders at eight VCs and 30,240 at six, at both periods, with no
  failure; release 1.6 failed 1,682 to 2,086 of them.
- Synthesis builds four draws and keeps the best by its estimate, which
  brings both grades under the placed-cell goal; with one draw this RTL's
  layouts ended at 56,992 and 56,607 placed cells by the flow's own count.
- The interface specification gives the link rate across VCs at a 256 ns
  round trip for packets of two to eight words (0.81) and of two to twelve
  (0.70), and the round trip limits at seven VCs
  (runs/link-round-trip-1.rst).
- The buffer model has the pool turns and the offer's turns, and `make
  model` passes its six runs.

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

- Synthesis draws its cells anew with any change of the RTL, and even the
  best of four draws leaves the placed cells only 129 (900 MHz grade) and
  30 (1.0 GHz grade) under the goal.
- `make bench-advance-orders` fails, because its script does not reach 10
  and 11 orders at 1.111 ns (eight and six VCs) and 180 and 175 at 1.0 ns,
  each with the third packet's header two link cycles late, and it counts
  an order not reached as a failure. No reached order failed. It runs
  outside `make test` and `make checks`, and takes exact grant leads of two
  and three cycles only for the last packet.
- A VC whose skipped header is refused in the cycle of its own request
  keeps its wait flag while it reads on, so it later takes a lookup turn
  that it does not need and holds the last free pool slot until one of its
  header entries returns or the turn lapses after 64 cycles. It costs pool
  time, not order or data, and no test measures it.
- The buffer model has one pool slot and no read priorities, so it checks
  neither the kept slot's fairness nor the read choice's bound.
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
- Thin margins: the 1.0 GHz grade's worst hold is +1.9 ps and its drop on
  VDD 2.42% against 2.5%. The workload's routing throughput in the
  900 MHz grade stays at 0.534 (limit 0.5), below release 1.5's 0.561, and
  which change moved it was not traced.
- The rehearsal's metal-only change on release 1.4's layout stopped in the
  change stage (runs/rehearsal-2.rst) and was not run on releases 1.5 to
  1.7.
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
