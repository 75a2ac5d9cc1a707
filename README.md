# iport

`iport` is one input port of a 64-port HyperX cluster switch (45 network ports
in three dimensions of 16 switches, and 19 terminal ports). It receives packets
from one link on its own clock, routes each packet with dimension-adaptive
routing from three route tables and a congestion tracker fed by the switch's
credit bus, buffers the words of eight virtual channels in four two-port
memories, and sends them to the crossbar when the central allocator grants.
It is built on ASAP7 with M8 and M9 removed, at 900 MHz at the slow corner,
and is placed 64 times in the switch.

<img src="runs/route.png" width="150" alt="routed iport with its 34 spare cell clusters marked in green: route tables by the north edge, data memory column in the east with the sideband memory at its south end">

The figures below come from commit 9c67654, release 1.3. In a fresh clone in
the project's folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
synthesis, every layout stage and the hand-off views, gave SIGNOFF PASS and
renewed `runs/signoff.csv` (commit c4ca980), and the project's own checks
and the checks of the hand-off views passed. Then `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of c4ca980 gave SIGNOFF PASS
with every goal met, and the own checks and hand-off checks passed again (run
`release-1.3` in [runs/README.rst](runs/README.rst)). Releases are named by
their commits in the table Releases of [runs/README.rst](runs/README.rst):
release 1.0 is c442b2e, 1.1 is 9c10839, 1.2 is b4e36f0 and 1.3 is 9c67654.
To rebuild a release, clone the repository into the project's folder, check
out the release's commit and run `make signoff`. Memory timing and power
rest on typical-only views, so slack, power and IR drop are estimates.

Release 1.3 holds 578 spare cells in its base layers (34 clusters marked
green above), so that a fix after the switch's masks are made changes metal
only, and a scripted metal-only change stage proven on a rehearsal. Its RTL
is release 1.2's, and its outline and pins are release 1.1's: sign-off's
`frozen` check holds them to `flow/iport_pins.def`.

| target | limit | measured |
|---|---|---|
| core clock `clk`, setup at SS, func | 1.111 ns | +48.1 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met (in the setup figure above) |
| hold at FF (and SS, TT), func and shift | 0 | +2.7 ps worst, at the link input `link_data[59]` (release 1.2: +8.0 ps) |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off `sdc`, `constrained`, `slack` pass; hand-off models within 5.5 ps of flat timing |
| clock skew at port registers | 55.6 ps (5%) | 15.9 ps (worst of both clocks) |
| clock-pin slew at TT | 60 ps | 30.7 ps |
| outline (die area) | 21,498 um2, frozen at RTL freeze | core 112.428 x 179.820 um, die 116.748 x 184.140 um (21,498 um2); sign-off `frozen` holds outline, pins and pin order to release 1.1 |
| instances | about 50,000 (ceiling 100,000); placed cells at most 56,000 without spares, 56,578 with them | 49,931 synthesized, 56,393 placed and routed (55,815 without the 578 spares), 8 macros |
| spare cells | about 1% of the placed cells, every register within a stated distance | 578 in 34 clusters (1.03%); every register of the logic within 32.7 um of a spare of each type (bound 35 um), of the fix units within 25.9 um (bound 28 um) |
| hold buffers in the routed netlist | at most 1,500 | 1,340 (release 1.2: 1,164) |
| `NUM_VCS` | 6 to 8 | 8 |
| signal layers | M2 to M7, nothing above M7 | sign-off `routing` pass, GDS check pass |
| global route reserves on M2 and M3 | no lower than release 1.2's 0.15 and 0.05 | 0.20 and 0.10 (release 1.1's), no overflow |
| grid track share | 25% on M6 and on M7 | 23.9% (M6), 23.5% (M7) |
| static IR drop at TT | 3% a rail, shared as 2.5% for the block and 0.5% for the switch | 2.20% VDD (15.4 mV), 2.09% VSS, estimate |
| SLVT share | 25% | 0% |
| link throughput, any VCs / one VC | 1.0 word per link cycle | 1.0 / 1.0 |
| crossbar throughput, grants three cycles late, any VCs / one VC / one VC of skipped headers | 1.0 word per core cycle | 1.0 / 1.0 / 1.0 |
| routing rate, several VCs / one VC | 0.5 decisions per core cycle | 0.557 / 0.500 |
| routing rate of bursts that overfill the route queue, worst of two, three and eight VCs | 0.5 | 0.500 |
| header to allocator request, uncontended | 9 core cycles | 6 |
| power (workload, TT) | none | 62.4 mW, of which 47.0 mW memories (estimate; release 1.2: 62.6 mW) |

## Status

Closed:

- Release 1.3, spare cells: a spares stage after the first global placement
  puts 34 fixed, do-not-touch clusters of 17 cells (the netlist's commonest
  gates, an AO22 for a mux, an SDFH and a DFFASRH register, an ICG, and a
  TIELO and a TIEHI that tie every input; outputs open) over the registers
  of the logic, ten of them over the route unit, request control, the
  look-ahead, the skipped-header lookup and header decode, clear of the
  memories, their pin channels and the port registers (doc/plan.rst,
  section Spare cells; runs/spares-1.rst). They are on no scan chain and
  load no clock tree; sign-off needed no allowance for them. `make
  check-spares` measures them on the routed database and fails when the
  northern clusters are removed (a planted fault of sign-off's `faults`).
  `doc/spares.rst` lists the clusters and doc/integration.rst tells the
  switch where they are. Each memory's clock now hangs on a tree net of its
  own, since three route tables on one net broke the port skew with the
  spares in (61.1 ps; now 15.9 ps).
- Release 1.3, metal-only change: `make metal-eco` maps a change file onto
  the nearest free spares, joins new registers to the nearest clock leaf,
  and routes only the nets whose pins change. The rehearsal in `rehearsal/`
  (not a function of the block: `ERRORS` counts a burst of discarded header
  words once) fails its case on the release RTL (18 against 6) and passes
  with the change; on release 1.3's routed database it took six spares,
  changed 11 nets, rerouted no other net and moved no cell. Its sign-off
  (`make rehearsal-signoff`, an `--only` run, so SIGNOFF PARTIAL) passed all
  ten checks it ran: `frozen` with `base_layers`, `pins`, `pin_order` and
  `outline` (0 cells added, removed, resized or moved, 11 nets rerouted),
  `rtl` and `equiv` against the changed RTL, `lvs`, `drc`, `routing`,
  `slack` in both modes at every corner, `clocks`, `crossings` and the
  bench with the rehearsal's case; the scan shift and spare checks passed
  on the changed netlist and database (runs/rehearsal-1.rst).
- The case that no bench run covered: the `config` run now writes `SELF`
  while at least 30 skipped headers wait with adaptive routing on, and
  checks every packet's port; it passes on release 1.2's RTL, so the RTL is
  unchanged (runs/bench-self-1.rst). A seed-dependent expectation in the
  same run's "SELF written back" case was fixed on the way.
- RTL, reference model and testbench: all twelve sign-off bench runs pass,
  with coverage of 99.8% of lines and 99.8% of branches and 28 of 30 and 19
  of 20 mutants caught. The RTL assertions run in a second pass of the bench
  (`make bench-assert`). `make bench-stress` (201 seeds) and
  `make bench-overflow-all-vcs` pass.
- Earlier releases: headers that skip a full route queue are routed from
  decision fields in their sideband entries (release 1.2, runs/skipped-2.rst);
  the route queue holds `R - 1` headers (release 1.0); chains stitched in
  tree order, hold repair with the kit's delay cells and the grid that keeps
  the block's drop within 2.5% (release 1.1, runs/hold-1.rst,
  runs/grid-1.rst; pictures [VDD](runs/ir_vdd.png) and
  [VSS](runs/ir_vss.png), release 1.3).
- Sign-off and release 1.3: SIGNOFF PASS with `--record` (31 checks pass,
  `frozen` 3 of 3, `faults` 7 of 7) and SIGNOFF PASS with `--release` (32 checks, `record` among them), every goal met,
  and the project's own checks pass (10 of 10: scan shift through all eight
  chains, no unknown control output after reset, SLVT share, grid track
  share, no GDS shape above M7, the clock trees on the extracted wires, the
  hold buffers, the spare cells, all 201 stress seeds and the long-packet
  case on every VC) with the checks of the hand-off views (4 of 4).
  `signoff/pending` holds no row.

What sign-off checked and what it did not:

- `drc` ran the kit's flow deck on a sample of 46 of the die's 228 windows
  of 10 um. Four further seeds on the same routed layout (`make
  drc-seeds`) drew others; the five samples together covered 140 windows
  (61.4%) with no marker in a judged rule, and 88 windows were never
  checked, among them every window of the grid column that lies over the
  data memories.
  Markers in the 17 rules that stock ASAP7 blocks also break (some 110,000
  in each run: grid via arrays, spacing inside and between the kit's cells,
  M4 and M5 wire spacing) are counted and not judged, so a real fault of
  those kinds would pass.
- `lvs` traced the GDS's metal and vias to every pin over the whole die (no
  open among 57,914 nets, no short, every port labelled) and compared each
  cell's layout with the kit's; it extracts no device and compares no
  transistor, since the kit has no LVS deck.
- `rtl` proved 44,763 of 44,797 compare points; 34, the next states of the
  request path's registers (`push_*` of grant control, four VCs'
  `next_request`, two VCs' `paused`), rest on 64 random runs of 20,000
  cycles, because the command's solver stops at 3,000 conflicts a node
  without a proof or a difference. `equiv` proved the routed netlist equal
  to the synthesized one at every point.
- The memories have no GDS: `drc` and `lvs` see only their pins, and `rtl`
  and `equiv` compare them at their pins (runs/release-1.3.rst, section What
  drc, lvs and rtl checked).

Open:

- Hold at FF is +2.7 ps in sign-off, at the link input `link_data[59]`, and
  the hand-off check's parent design gives the link inputs +0.5 ps at FF
  (release 1.2: +8.0 ps in sign-off). It meets the limit but leaves the
  switch almost nothing for its own variation at the link. More hold
  buffers on the 265 link inputs would cost more cells than the 185 left
  under the goal on placed cells, and were not tried.
- Three mutants survive. 4 (a bit of the refill rotation's comparison in the
  read logic) changes only which VC's prefetch register is refilled first,
  which no port shows apart from timing the interface specification leaves
  free; 19 (the receive reset synchronizer's first stage without reset)
  moves the rise of `credit_ready` by one link cycle, which section Resets
  leaves free. 104 (the route lookup's count of skipped lookups kept across
  a core reset) does not show at the ports at the specified clocks: the
  link cannot fill the 31-entry queue without a queue decision, which clears
  the count first; only a core clock slower than the link clock could show
  it (runs/release-1.2.rst).
- Spare cells, from a fresh review after the layout (doc/design_review.rst,
  section Review of the spare cells and the metal-only change): five of a
  cluster's eleven logic types are xp33 cells, which spend about 110 ps
  driving 35 um of wire at SS, so a change's long nets must use the
  cluster's x2 cells or its one buffer; a change of more than two registers
  in one unit, such as a flag for each VC, reaches clusters 30 to 39 um
  away, beyond the 28 um bound. Both wait for the next change of the base
  layers. The spare cells cover the registers within 32.7 um, not the 30 um
  planned first, because registers by the die's south-west corner move
  further into the corner after the spares stage.
- A used spare register is on no scan chain, so scan test does not reach a
  metal-only fix's registers, and new test patterns are needed for a
  changed netlist. The rehearsal used no clock gate and no `reconnect`
  statement, so those paths of the change stage have not been run on a
  real change (the stage's refusal of a second driver is tested by `make
  metal-eco-test`).
- The block's drop leaves 0.30% on VDD of its 2.5% share, and the switch's
  0.5% asks its grid for about 0.6 mOhm in any part shared by all 64
  copies; no switch-level estimate backs the split yet
  (doc/integration.rst, section Power).
- The routing rate of 0.500 for bursts that overfill the queue has no
  margin, and the overflow run's drain measures exactly its bound of 0.5
  (runs/skipped-2.rst).
- Placed cells are 56,393 against the goal of 56,578, 185 to spare (55,815
  without spares against 56,000).
- At `NUM_VCS` 6 a configuration request and its reply take at most six
  network hops. The network model checks two-hop routes only, and the
  buffer model runs at small sizes (model/README.rst).
- The memories have project views with typical timing only, and no GDS:
  they are black boxes in DRC, LVS, `rtl` and `equiv`, and their figures
  are estimates. The flow extracts one SPEF for all corners.
- The sign-off command refuses `--record` and `--release` in one run, so
  each release takes two runs.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench again with the RTL assertions on and its failing run, ten
seeds of the stress test and the long-packet case on every VC, the flow
from synthesis through placement, the equivalence check of the placed
netlist, the early sign-off check on the placed design, and the floorplan
and scan check with its failing run. `make` builds through the routed GDS,
the ECO stage and the hand-off views in `build/flow/handoff/`, and
`make signoff` runs the whole sign-off, the project's own checks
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
`runs/route.png` from the routed layout. `make pin-start` writes the outline and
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
| `constraints/` | constraints for the `func` and `shift` modes |
| `flow/` | the layout flow, one script per stage |
| `scripts/` | the derived seven-layer stack, the project's own checks, the hand-off checks and pin table, the layout picture |
| `model/` | Murphi models of the credit protocol, the buffer pipeline and the VC order across four switches |
| `signoff/` | sign-off configuration, locked limits, supply feed points |
| `doc/` | the plan, the interface specification, the design review, the integration notes, the pin table and the spare cell table |
| `runs/` | the run table, run records and the layout pictures |
| `rehearsal/` | the rehearsal of a metal-only change: RTL patch, change file, its own bench case; not part of the block |
| `tests/cases/` | bad inputs that each own check must fail on |
