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

The figures below come from commit 24121c0, release 1.5, which mends five
faults of request control and the look-ahead found at the ports (Status).
For each grade a fresh clone in the project's folder ran `make signoff
SIGNOFF_FLAGS=--record` (with `GRADE=1000mhz` for the faster grade), which
rebuilt synthesis, every layout stage and the hand-off views and renewed
that grade's rows of `runs/signoff.csv` (commit a739c78). Neither grade is
signed off. The 900 MHz grade gave SIGNOFF FAIL on one goal alone: the
mended RTL placed 56,934 cells against the goal of 56,578. Every other
check passed (30), and so did its own checks (10 of 10) and the checks of
its hand-off views (4 of 4). The 1.0 GHz grade gave SIGNOFF FAIL on the same
goal (58,352 cells), with the long link run and the netlist, coverage and
mutant runs that it stops open on the pending list; its own checks and
hand-off checks passed. Then `make signoff SIGNOFF_FLAGS=--release` on
fresh clones of a739c78 gave the same verdicts with the same figures
(`record` 23 of 23 in each grade): SIGNOFF FAIL in the 900 MHz grade on
placed cells alone (31 checks pass), and in the 1.0 GHz grade on placed
cells and on the long link run's bench, netlist, coverage and mutant
checks, which a release run takes as failures (27 checks pass). Own checks
(10 of 10) and hand-off checks (4 of 4) passed in all four runs
([runs/release-1.5.rst](runs/release-1.5.rst)). Releases are named by their
commits in the table Releases of [runs/README.rst](runs/README.rst):
release 1.0 is c442b2e, 1.1 is 9c10839, 1.2 is b4e36f0, 1.3 is 9c67654,
1.4 is 7bd4802 and 1.5 is 24121c0. To rebuild a release, clone the
repository into the project's folder, check out the release's commit and
run `make signoff` (and `make signoff GRADE=1000mhz` from release 1.4 on).
Memory timing and power rest on typical-only views, so slack, power and IR
drop are estimates.

Both grades share the RTL, the outline and pins of release 1.1 (sign-off's
`frozen` check holds them to `flow/iport_pins.def` in both), the 578 spare
cells and the metal-only change stage. The 1.0 GHz grade differs in its
constraints (`constraints/grade_1000mhz.sdc`, read ahead of the functional
and shift constraints), its design description (`design_1000mhz.json`),
its sign-off configuration (`signoff/iport_1000mhz.toml` with the locked
`signoff/iport_1000mhz.limits.toml`) and its flow settings
(`flow/grade_1000mhz.tcl`: SLVT cells for setup repair, SLVT fillers, the
link capture leaves lifted). What differs for the switch is in
doc/integration.rst, section Speed grades.

| target | limit | 900 MHz grade | 1.0 GHz grade |
|---|---|---|---|
| status | SIGNOFF PASS with `--release` | SIGNOFF FAIL in the record and release runs, on placed cells alone | SIGNOFF FAIL in the record and release runs, on placed cells and the long link run |
| core clock `clk`, setup at SS, func | 1.111 ns / 1.0 ns | +35.0 ps WNS, TNS 0 | +29.9 ps WNS, TNS 0 (shift mode +29.5 ps) |
| receive clock `rx_clk` | 1.28 ns | met | met |
| hold at FF (and SS, TT), func and shift | 0 | +3.8 ps worst | +1.9 ps worst |
| hold at the link inputs, FF (flat timing; hand-off parent design) | release 1.2's +8.0 ps or more | +6.0 ps; +4.2 ps (release 1.4: +9.3 ps; +8.3 ps) | +13.8 ps; +9.4 ps |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off passes; hand-off models within 5.8 ps of flat timing | sign-off passes; hand-off models within 7.9 ps of flat timing |
| clock skew at port registers | 5% of the period | 17.5 ps (limit 55.6 ps) | 41.8 ps (limit 50.0 ps) |
| clock-pin slew at TT | 60 ps | 31.7 ps | 33.1 ps |
| outline (die area) | 21,498 um2, frozen | release 1.1's, `frozen` passes | release 1.1's, `frozen` passes |
| placed cells, with and without the 578 spares | at most 56,578 with them | **56,934** and 56,356 (missed by 356) | **58,352** and 57,774 (missed by 1,774) |
| spare cells, largest distance from a register (all / fix units) | 35 / 28 um | 30.8 / 24.5 um | 31.1 / 24.6 um |
| hold buffers in the routed netlist | at most 1,500 | 820 | 937 |
| SLVT cells | at most 25% | 0 | 665 of 58,352 (1.14%) |
| signal layers | M2 to M7 | sign-off `routing` pass, GDS check pass | the same |
| global route reserves on M2 and M3 | none | 0.20 and 0.05, no overflow | 0.15 and 0.0 after one overflow at 0.20 and 0.05, no overflow |
| grid track share on M6 / M7 | 25% | 23.9% / 23.5% | 23.9% / 23.5% |
| static IR drop at TT, VDD / VSS | 2.5% for the block (3% a rail) | 2.16% (15.1 mV) / 2.10% (14.7 mV) | 2.38% (16.6 mV) / 2.27% (15.9 mV) |
| power (workload, TT), of which memories; leakage | none | 62.9 mW, 47.0 mW; 1.60 mW | 67.6 mW, 50.9 mW; 1.61 mW |
| link, crossbar, routing throughput; routing rate of bursts over a full route queue | 1.0, 1.0, 0.5; 0.5 | 1.0, 1.0, 0.561; 0.500 | 1.0, 1.0, 0.570; 0.500, at 1.0 ns; the long link run fails (below) |
| header to allocator request, uncontended | 9 core cycles | 6 in the plan's pipeline; the bench holds 512 requests to 9 | the same, at 1.0 ns |
| coverage of lines and branches; mutants caught (all / control) | 90%; 85% / 70% | 99.8%, 99.8%; 26 of 30 / 19 of 20 | not measured while the long link run fails |

All slack, power and drop figures are sign-off's from the record runs of
24121c0 and rest on the memories' typical-only views, so they are
estimates. The link inputs' hold comes from the hand-off checks of the same
runs.

## Status

Signed off: neither grade of release 1.5. Release 1.4 (7bd4802) stays the
signed-off 900 MHz grade of the earlier RTL. Release 1.5's 900 MHz grade
fails sign-off on the placed-cell goal alone, and its 1.0 GHz grade on the
same goal and on the long link run (below).

Closed in release 1.5 (runs/release-1.5.rst):

- Route results more than 31 packets ahead at six and seven VCs fired
  request control's own assertion: packet numbers wrap at 64 and the split
  between packets ahead of a VC's next request and behind it was 32. It is
  48 now, which covers the `R - 1` packets of a VC at every `NUM_VCS`
  (test `region_burst`; `make bench-six-vcs` in `make test` runs every
  bench run and the new directed tests at six VCs with the RTL assertions
  on).
- Bursts that overfilled the route queue were requested at 0.498. The
  cause was a later header of a VC decided before an older skipped one.
  Once a header skips the full queue, every later header of its VC skips
  too until the skipped ones have their routes, and a skipped header waits
  for the queued headers of its own VC, so the packets of a VC are decided
  in arrival order. The overflow run now adds bursts in random VC order on
  three to eight VCs with grants one and three cycles late: all at 0.5000.
  The interface specification's Hop choice and Throughput say which
  headers skip.
- A routed packet behind two waiting requests was not requested: a place
  now takes the length of a tail written while its packet is among the
  four places, whether the place is filled or not (test `two_waiting`).
- A packet granted in advance started a cycle late after a one-word packet
  of another VC: the look-ahead keeps the packet granted after next urgent
  on the leaving VC (test `advance_single`).
- A packet granted one cycle before the tail ahead of it paused after its
  header: a late-granted packet whose second entry is not read waits one
  cycle in read control (test `buffered_gap`).
- The plan's Pipeline section, the buffer model (`make model`, six runs
  pass) and a fresh review of the change (doc/design_review.rst, six
  findings, each answered) follow the mends.
- The interface specification and the integration notes state the outputs
  at the edges of each reset, which outputs each valid qualifies, the
  times from the link pins to the synchronizer and the buffer, the order of
  configuration requests, `ERRORS` and the hop reservation, the end of a
  core reset inside the block, and the credit round trip up to which the
  link keeps one word a cycle (runs/link-round-trip-1.rst).
- Hold repair now repairs only the endpoints that miss its margin (820
  hold buffers in the 900 MHz grade where padding gave 1,115), and the
  global route is tried once more with 0.05 less reserve when a few gcell
  edges overflow the reserves, as in the 1.0 GHz grade.

What sign-off checked and what it did not:

- `drc` ran the kit's flow deck on its sample of 46 of the die's 228
  windows of 10 um in each grade; `make drc-seeds` was not run. Markers in
  the 17 rules that stock ASAP7 blocks also break are counted and not
  judged.
- `lvs` traced metal and vias to every pin and compared each cell's layout
  with the kit's; it extracts no device, since the kit has no LVS deck.
- `rtl` left 45 of 45,112 compare points of the grant path (52 in the
  1.0 GHz grade) to 20,000 random cycles; `equiv` proved the routed netlists equal to the
  synthesized ones.
- The memories have no GDS and typical-only timing: they are black boxes in
  `drc`, `lvs`, `rtl` and `equiv`, and the figures through them are
  estimates. The flow extracts one SPEF for all corners.

Open:

- Placed cells: 56,934 in the 900 MHz grade and 58,352 in the 1.0 GHz
  grade, against the goal of 56,578. The mends add 105 registers, and
  synthesis at a fixed thread count maps the mended RTL to 50,990 cells
  (49,931 in release 1.4) at 900 MHz and 52,023 at 1.0 GHz. One layout of
  each grade was made; the goal is not relaxed.
- A routed packet is still not requested while older packets that the
  allocator holds fill its VC's sixteen look-ahead entries, if it was four
  or more packets past its VC's next request when its route came back or
  its tail was written: its route and length are then only in the
  sideband. `+test=full_lookahead` (`make bench-open`) fails at eight and
  six VCs: B, routed, is not requested while A alone waits. The review's
  case of a 16-word packet behind a one-VC backlog shows the same cause as
  a six-cycle gap on the crossbar. The plan states the bound; a mend needs
  stored lengths or a second read pointer on the look-ahead's critical read
  address, and was not made.
- The 1.0 GHz grade's long link run fails with 79 mismatches (48 in release
  1.4), the first a header that the scoreboard counts as sent before a
  receive reset: after a fall of `credit_ready` the block keeps the link
  down for 256 core cycles, 256 ns at 1.0 GHz, no longer than the link
  round trip that the interface specification allows (`tb/pending`). The
  count of 284 cycles tried in release 1.4 (runs/quiet-count-1.rst) was not
  built again. A switch with the 1.0 GHz grade must keep its link round
  trip under about 249 ns.
- The link inputs' hold in the 900 MHz grade is +6.0 ps in flat timing and
  +4.2 ps in the hand-off parent design, under release 1.2's +8.0 ps: the
  layout keeps the capture leaves where they are, and the delay cells alone
  left its inputs at +6.6 ps in the flow's timing (margin 14 ps).
- Mutants 3 (the newest closed packet's number) and 25 (VC 5's count of
  waiting requests) survived release 1.5's sign-off draw beside 4, 19 and
  104. Test `late_route`, in the allocator latency run, fails on mutant 3
  made by hand, but no sign-off draw has run on it yet. No test shows
  mutant 25 at the ports. Run beside the RTL on the same inputs, it moved
  only what the specification leaves free: the order of requests between
  VCs and the start of packets granted late (runs/bench-cases.rst).
- The tests of the look-ahead's two faults rest on random traffic found by
  search (`advance_single`, `buffered_gap`), which reach the pattern at
  eight VCs and 900 MHz only and fail with their own message if the
  pattern does not occur; no directed case of these orders was found.
- The config run writes `SELF` while skipped headers wait, but no run was
  built to write it while a header that found room skips behind an
  unrouted one (review of release 1.5, first row).
- The rehearsal's metal-only change on release 1.4's layout stopped in the
  change stage (runs/rehearsal-2.rst) and was not run on release 1.5.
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
seeds of the stress test and the long-packet case on every VC, every
bench run and the directed tests of request control and the look-ahead at
six VCs with the RTL assertions on (`bench-six-vcs`), the flow
from synthesis through placement, the equivalence check of the placed
netlist, the early sign-off check on the placed design, the 1.0 GHz grade's
early sign-off check on the synthesized netlist (`early-grade`), the check
that `design_1000mhz.json` is `design.json` with the grade's clock, and the
floorplan and scan check with its failing run. `make` builds the 900 MHz grade through the routed GDS,
the ECO stage and the hand-off views in `build/flow/handoff/`, and
`make signoff` runs its whole sign-off, the project's own checks
(`make checks`, with all 201 stress seeds) and the checks of the hand-off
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
models (outside CI, needs the `rumur` package). `make bench-open` runs the
tests of faults that the RTL does not mend yet, at eight and six VCs, and
fails while any of them fails (Status, Open).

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
