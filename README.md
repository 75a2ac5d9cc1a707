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

The figures below come from commit 7bd4802, release 1.4. For each grade, a
fresh clone in the project's folder ran `make signoff
SIGNOFF_FLAGS=--record` (with `GRADE=1000mhz` for the faster grade), which
rebuilt synthesis, every layout stage and the hand-off views and renewed
that grade's rows of `runs/signoff.csv` (commit c332152). The 900 MHz grade
gave SIGNOFF PASS, and its own checks and the checks of its hand-off views
passed. The 1.0 GHz grade gave SIGNOFF FAIL on one bench run and the
netlist, coverage and mutant runs that it stops (Status, below), with every
other sign-off check, every goal, its own checks and its hand-off checks
passing. Then `make signoff SIGNOFF_FLAGS=--release` on fresh clones of c332152
gave SIGNOFF PASS in the 900 MHz grade (32 checks, `record` 23 of 23 with
the same figures), with every goal met and its own checks and hand-off
checks passing again, and SIGNOFF FAIL in the 1.0 GHz grade (28 checks
pass, `record` 23 of 23), since a release run takes no pending item and
the same bench run fails there (run `release-1.4` in
[runs/README.rst](runs/README.rst), with the 1.0 GHz grade's layout
[picture](runs/route_1000mhz.png)). Releases are
named by their commits in the table Releases of
[runs/README.rst](runs/README.rst): release 1.0 is c442b2e, 1.1 is
9c10839, 1.2 is b4e36f0, 1.3 is 9c67654 and 1.4 is 7bd4802. To rebuild a
release, clone the repository into the project's folder, check out the
release's commit and run `make signoff` (and `make signoff GRADE=1000mhz`
from release 1.4 on). Memory timing and power rest on typical-only views,
so slack, power and IR drop are estimates.

Both grades share the RTL of release 1.3 (release 1.2's), the outline and
pins of release 1.1 (sign-off's `frozen` check holds them to
`flow/iport_pins.def` in both), the 578 spare cells and the metal-only
change stage. The 1.0 GHz grade differs in its constraints
(`constraints/grade_1000mhz.sdc`, read ahead of the functional and shift
constraints), its design description (`design_1000mhz.json`), its sign-off
configuration (`signoff/iport_1000mhz.toml` with the locked
`signoff/iport_1000mhz.limits.toml`) and its flow settings
(`flow/grade_1000mhz.tcl`: SLVT cells for setup repair, SLVT fillers, the
link capture leaves lifted). What differs for the switch is in
doc/integration.rst, section Speed grades.

| target | limit | 900 MHz grade | 1.0 GHz grade |
|---|---|---|---|
| status | SIGNOFF PASS with `--release` | SIGNOFF PASS in the record and release runs | SIGNOFF FAIL in the record and release runs, on the long link run |
| core clock `clk`, setup at SS, func | 1.111 ns / 1.0 ns | +52.5 ps WNS, TNS 0 | +34.5 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met | met |
| hold at FF (and SS, TT), func and shift | 0 | +7.1 ps worst | +5.4 ps worst |
| hold at the link inputs, FF (sign-off; hand-off parent design) | release 1.2's +8.0 ps or more | +9.3 ps; +8.3 ps (release 1.3: +2.7 ps; +0.5 ps) | +15.6 ps (flat timing on sign-off's parasitics); +13.2 ps |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off passes; hand-off models within 5.8 ps of flat timing | sign-off passes; hand-off models within 5.9 ps of flat timing |
| clock skew at port registers | 5% of the period | 16.8 ps (limit 55.6 ps) | 11.4 ps (limit 50.0 ps) |
| clock-pin slew at TT | 60 ps | 31.7 ps | 30.2 ps |
| outline (die area) | 21,498 um2, frozen | release 1.1's, `frozen` passes | release 1.1's, `frozen` passes |
| placed cells, with and without the 578 spares | at most 56,578 with them | 56,400 and 55,822 | 56,540 and 55,962 |
| spare cells, largest distance from a register (all / fix units) | 35 / 28 um | 32.7 / 25.9 um | 34.9 / 25.5 um |
| hold buffers in the routed netlist | at most 1,500 | 1,347 | 987 |
| SLVT cells | at most 25% | 0 | 486 of 56,540 (0.86%) |
| signal layers | M2 to M7 | sign-off `routing` pass, GDS check pass | the same |
| global route reserves on M2 and M3 | none | 0.20 and 0.05, no overflow | 0.20 and 0.05, no overflow |
| grid track share on M6 / M7 | 25% | 23.9% / 23.5% | 23.9% / 23.5% |
| static IR drop at TT, VDD / VSS | 2.5% for the block (3% a rail) | 2.21% (15.5 mV) / 2.09% (14.7 mV) | 2.37% (16.6 mV) / 2.30% (16.1 mV) |
| power (workload, TT), of which memories; leakage | none | 62.4 mW, 47.0 mW; 1.60 mW | 68.1 mW, 51.0 mW; 1.61 mW, 5.8 uW of it in SLVT cells |
| link, crossbar, routing throughput; routing rate of bursts over a full route queue | 1.0, 1.0, 0.5; 0.5 | 1.0, 1.0, 0.557; 0.500 | 1.0, 1.0, 0.570; 0.500, at 1.0 ns; the long link run fails (below) |
| header to allocator request, uncontended | 9 core cycles | 6 | 6 |

All slack, power and drop figures are sign-off's from the record runs of
7bd4802 (run `release-1.4`) and rest on the memories' typical-only views, so
they are estimates.

## Status

Signed off: the 900 MHz grade, release 1.4 (SIGNOFF PASS in the record and release runs). Not signed off: the
1.0 GHz grade (SIGNOFF FAIL in the record and release runs, on the long link run), because one bench run fails, as below; every
other sign-off check, every goal, the own checks and the hand-off checks
of that grade pass.

Closed in release 1.4:

- The 1.0 GHz grade (plan, section 1.0 GHz speed grade). Release 1.3's
  layout timed at 1.0 ns missed by 85.6 ps at 1,232 endpoints, in request
  control, the look-ahead, the tracker and hop choice above all
  (runs/grade-timing-1.rst). The grade keeps the RTL, synthesizes at
  1.0 ns with LVT and RVT, and lets setup repair swap logic cells on
  failing paths to SLVT from placement on. It closes at +34.5 ps with 486
  SLVT cells of 56,540 (0.86%); registers, clock gates, clock buffers,
  delay cells and spares stay LVT or RVT. `make GRADE=1000mhz` builds it beside the 900 MHz
  grade; `make test` holds its constraints to its limits (early sign-off).
- The link inputs' hold (runs/link-hold-1.rst): sign-off's budget counts
  from the FIFO entry nearest the mean receive clock arrival, and a capture
  register clocked 17 ps later with one HB3xp67 on its path left +2.7 ps.
  Each link input under 14 ps in the flow's timing now takes the next
  longer delay cell in place of its own, and where the longest is not
  enough, as in the 1.0 GHz grade's tree, the capture registers' leaf
  buffers move up one level. No cell is added for it. Sign-off reads
  +9.3 ps in the 900 MHz grade and +15.6 ps in the 1.0 GHz grade; the
  hand-off parent design +8.3 ps and +13.2 ps.
- The shift mode's bounds follow the core period as the functional mode's
  do; the grade's early sign-off, now in `make test`, failed on the fixed
  ones before (doc/design_review.rst, section Review of the 1.0 GHz grade,
  eight findings, each answered).
- The M3 reserve of the global route is 0.05 (0.10 in release 1.3), since
  0.10 left one M3 track over in one gcell in each grade (runs/grade-1.rst).
- Earlier releases: spare cells and the metal-only change stage with its
  rehearsal (release 1.3, runs/spares-1.rst, runs/rehearsal-1.rst), skipped
  headers routed from their sideband entries (1.2), the route queue of
  `R - 1` (1.0), chains in tree order, hold repair with delay cells and the
  grid that keeps the drop within 2.5% (1.1). RTL, reference model and
  testbench as released in 1.3: all twelve bench runs pass at 900 MHz, with
  coverage of 99.8% of lines and branches and the mutants as below; at
  1.0 GHz eleven pass.

What sign-off checked and what it did not:

- `drc` ran the kit's flow deck on its sample of 46 of the die's 228
  windows of 10 um in each grade; the further seeds of release 1.3 (`make
  drc-seeds`) were not run again. Markers in the 17 rules that stock ASAP7
  blocks also break are counted and not judged.
- `lvs` traced metal and vias to every pin and compared each cell's layout
  with the kit's; it extracts no device, since the kit has no LVS deck.
- `rtl` proved all but the request path's points that the solver leaves at
  its conflict limit, which rest on random runs (runs/release-1.3.rst);
  `equiv` proved the routed netlists equal to the synthesized ones.
- The memories have no GDS and typical-only timing: they are black boxes in
  `drc`, `lvs`, `rtl` and `equiv`, and the figures through them are
  estimates. The flow extracts one SPEF for all corners.

Open:

- The 1.0 GHz grade's long link run fails: after a fall of `credit_ready`
  the block keeps the link down for 256 core cycles, 256 ns at 1.0 GHz, no
  longer than the link round trip that the interface specification allows,
  so words sent before a receive reset are taken after the rise (48
  mismatches; `tb/pending`). A count of 284 cycles passes the bench,
  coverage and mutants in both grades, but its netlist placed so that the
  900 MHz grade reached 56,938 placed cells and +6.8 ps at the link in the
  flow's timing, and the 1.0 GHz grade 56,841 cells, over the goal of
  56,578; one attempt was made (runs/quiet-count-1.rst). Until both grades are closed on the new count, a switch with
  the 1.0 GHz grade must keep its link round trip under about 249 ns.
- The rehearsal's metal-only change, run again on release 1.4's 900 MHz
  layout, stopped in the change stage: the router cleared an M2 spacing
  violation by moving a wire of one net outside the change, which the
  stage refuses (runs/rehearsal-2.rst). A metal-only change on release
  1.4's layout has not been shown; it needs other spares or a hold on the
  neighbouring wires.
- From the review: every spare gate is RVT, so a metal-only fix in the
  1.0 GHz grade on a path that SLVT closed needs some 13 ps a gate of
  slack, and the change was rehearsed on the 900 MHz grade only. The
  metal-only change has fewer free M3 tracks at the 0.05 reserve.
- Five of a cluster's eleven spare logic types are xp33 cells (about 110 ps
  on 35 um of wire at SS), a per-VC change of more than two registers
  reaches clusters beyond the 28 um bound, and a used spare register is on
  no scan chain (release 1.3's review).
- Mutants 4, 19 and 104 survive, as in release 1.3 (runs/release-1.2.rst):
  none shows at the ports at the specified clocks.
- The drop's split leaves the switch 0.5% of each rail; at the 1.0 GHz
  grade's current its grid must stay under the bounds in
  doc/integration.rst, section Power, and no switch-level estimate backs the
  split yet.
- The routing rate of 0.500 for bursts that overfill the queue has no
  margin (runs/skipped-2.rst).
- The lift of the link capture leaves is set by grade from this release's
  builds (one level in the 1.0 GHz grade, none in the 900 MHz grade); a
  rebuild whose tree hangs the capture registers otherwise may need the
  other setting, as the layout of the count attempt above did, since the
  delay cells alone left its link inputs at +6.8 ps.
- Placed cells leave 178 under the goal in the 900 MHz grade and
  38 in the 1.0 GHz grade, and a small change of the RTL moves the
  placement by several hundred cells, as the attempt above showed.
- The sign-off command refuses `--record` and `--release` in one run, so
  each grade's release takes two runs.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench again with the RTL assertions on and its failing run, ten
seeds of the stress test and the long-packet case on every VC, the flow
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
