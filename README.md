# iport

`iport` is one input port of a 64-port HyperX cluster switch (45 network ports
in three dimensions of 16 switches, and 19 terminal ports). It receives packets
from one link on its own clock, routes each packet with dimension-adaptive
routing from three route tables and a congestion tracker fed by the switch's
credit bus, buffers the words of eight virtual channels in four two-port
memories, and sends them to the crossbar when the central allocator grants.
It is built on ASAP7 with M8 and M9 removed, at 900 MHz at the slow corner,
and is placed 64 times in the switch.

<img src="runs/route.png" width="150" alt="routed iport: route tables by the north edge, data memory column in the east with the sideband memory at its south end">

The figures below come from commit 9c10839, release 1.1. In a fresh clone
in the project's folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
synthesis, every layout stage and the hand-off views, gave SIGNOFF PASS and
renewed `runs/signoff.csv` (commit 3910352), and the project's own checks
and the checks of the hand-off views passed. Then `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of 3910352 gave SIGNOFF PASS
with every goal met, and the own checks and hand-off checks passed again
(run `release-1.1` in [runs/README.rst](runs/README.rst)). Commits after
9c10839 change only documents, run records, pictures, the recorded figures
and the floorplan check, and the release is tagged `v1.1`; release 1.0 is
tagged `v1.0`. Memory timing and power rest on typical-only views, so
slack, power and IR drop are estimates.

| target | limit | measured |
|---|---|---|
| core clock `clk`, setup at SS, func | 1.111 ns | +67.2 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met (in the setup figure above) |
| hold at FF (and SS, TT), func and shift | 0 | +8.5 ps worst |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off `sdc`, `constrained`, `slack` pass; hand-off models within 7.3 ps of flat timing |
| clock skew at port registers | 55.6 ps (5%) | 48.7 ps (worst of both clocks) |
| clock-pin slew at TT | 60 ps | 30.2 ps |
| outline (die area) | 21,498 um2, frozen at RTL freeze | core 112.428 x 179.820 um, die 116.748 x 184.140 um (21,498 um2); 54.21% at the floorplan (48.02% at the freeze) |
| instances | about 50,000 (ceiling 100,000); placed cells at most 56,000 (goal of release 1.1) | 46,537 synthesized, 52,137 placed and routed, 8 macros |
| hold buffers in the routed netlist | at most 1,500 | 1,065 (release 1.0: 9,467) |
| `NUM_VCS` | 6 to 8 | 8 |
| signal layers | M2 to M7, nothing above M7 | sign-off `routing` pass, GDS check pass |
| grid track share | 25% on M6 and on M7 | 23.9% (M6), 23.5% (M7) |
| static IR drop at TT | 3% a rail, shared as 2.5% for the block and 0.5% for the switch | 2.28% VDD (15.9 mV), 2.14% VSS, estimate |
| SLVT share | 25% | 0% |
| link throughput, any VCs / one VC | 1.0 word per link cycle | 1.0 / 1.0 |
| crossbar throughput, grants three cycles late, any VCs / one VC | 1.0 word per core cycle | 1.0 / 1.0 |
| routing rate, several VCs / one VC | 0.5 decisions per core cycle | 0.551 / 0.500 |
| header to allocator request, uncontended | 9 core cycles | 6 |
| power (workload, TT) | none | 61.2 mW, of which 47.0 mW memories (estimate; release 1.0: 62.3 mW) |

## Status

Closed:

- RTL, reference model and testbench: all twelve sign-off bench runs pass,
  with coverage of 99.8% of lines and 99.6% of branches and 27 of 30 and 19 of 20
  mutants caught. The RTL assertions run in a second pass of the bench
  (`make bench-assert`), because the sign-off bench builds without them.
  `make bench-stress` (grants held in advance, 201 seeds) and
  `make bench-overflow-all-vcs` (overflowed long packets on every VC) pass.
- Routing on one VC: the route queue holds `R - 1` headers (31 at eight
  VCs), so the headers of one VC never skip it, and each VC keeps the routed
  packet after its request candidate. A burst of single-word packets on one
  VC is routed at 0.500 decisions a cycle, where it took 13.00 cycles a
  packet before. The look-ahead takes routed entries from the sideband write
  buffer, so packets granted in advance no longer start late behind
  arrivals. The change was reviewed before the RTL (doc/design_review.rst,
  section Review of the route queue change), and the buffer model checks
  the new write rule (`make model`).
- Logic that served only a check (a deadline counter and the write
  buffer's slot ages) is gone from the RTL, and no register of the
  synthesized netlist serves only an assertion.
- Release 1.1, hold buffers: once the clock tree is built, the scan chains
  are stitched again in the order of a walk through each domain's tree, so
  that neighbours share a leaf, and hold repair takes the kit's delay cells
  and runs on estimated wires after the tree and on extracted wires in the
  ECO stage. The routed netlist holds 1,065 hold buffers (release 1.0:
  9,467) and 52,137 placed cells (60,789), and power at the workload fell
  from 62.3 to 61.2 mW (runs/hold-1.rst). `make check-hold-buffers` holds
  the count to 1,500 and sorts the buffers by what they drive.
- Release 1.1, static drop: M4 straps over the standard cells, wider M5
  straps over the memories, the route tables by the north edge and the
  sideband memory at the south end of the data column bring the block's own
  drop to 2.28% on VDD and 2.14% on VSS, within the 2.5% that leaves the
  switch 0.5% (runs/grid-1.rst, doc/integration.rst, section Power; pictures
  [VDD](runs/ir_vdd.png) and [VSS](runs/ir_vss.png)). Both changes were reviewed (doc/design_review.rst, sections Review of the
  scan order, hold repair and grid change, and Review of the memory move).
- The own checks' bad inputs in `tests/cases/` are planted by the sign-off
  `faults` check (6 of 6 caught). The hold buffer check's bad netlist and
  the clock check's missing and partial SPEF are planted by their own
  `-test` targets instead.
- The flow from synthesis to a routed GDS inside the frozen outline, with a
  scripted ECO stage and the hand-off views, and the checks of the hand-off
  views (`make handoff-checks`): the abstract against the GDS labels and the
  netlist, and a parent design with two instances timed through the
  Liberty models at SS and FF against flat timing (largest difference 7.3
  ps, tolerance 10 ps). They leave out the TT model, shift mode, the
  parent's own wires and antenna figures, and the memories keep their
  typical views at every corner (doc/integration.rst, section Checks of the
  views). doc/integration.rst tells the switch how to place and connect the
  block.
- Sign-off and release 1.1: SIGNOFF PASS with `--record` (30 checks pass)
  and SIGNOFF PASS with `--release` (31 checks, `record` among them), every
  goal met, and the project's
  own checks pass (9 of 9: scan shift through all eight chains, no unknown
  control output after reset, SLVT share, grid track share, no GDS shape
  above M7, the clock trees on the extracted wires, the hold buffers, all
  201 stress seeds and the long-packet case on every VC) with the checks of
  the hand-off views (4 of 4). `signoff/pending` holds no row; the
  testbench's locked `tb/pending` holds only its `iport:*` row.

Open:

- Four mutants survive: 3 (the refill rotation of overflow lookups) and 25
  (one VC counted as always having a request waiting) change only the order
  of lookups within a turn and the start of a packet granted late, which the
  interface specification leaves free (sections Hop choice and Grants); 19
  (the receive reset synchronizer's first stage without reset) moves the rise
  of `credit_ready` by one link cycle, which section Resets leaves free; and
  102 (a route-unit counter kept across a core reset) lets the queue head go
  before fifteen overflow lookups, within that section's bound. 3, 25 and 19
  are not equivalent at the ports; no test tells them apart from the design,
  since each changes only behaviour the specification leaves free.
- Headers that skipped the full route queue, which takes more than `R - 1`
  unrouted headers of several VCs, are still routed at the head of their VC,
  about one packet every 13 cycles a VC once the queue has drained. Routing
  them from the look-ahead would need 28 bits of header fields where the
  sideband entry has 25.
- The block's drop leaves 0.22% on VDD of its 2.5% share, and the switch's
  0.5% asks its grid for about 0.6 mOhm in any part shared by all 64
  copies; no switch-level estimate backs the split yet
  (doc/integration.rst, section Power).
- The hold buffers left guard mostly the memory inputs, which need 55 ps of
  hold with the derate on their typical-only views, and the inputs, whose
  budget lets data change at the registers' mean clock arrival.
- At `NUM_VCS` 6 a configuration request and its reply take at most six
  network hops, so a port four hops from the requesting terminal is
  configured from a nearer terminal. The network model checks two-hop routes
  only, and the buffer model runs at small sizes (model/README.rst).
- The memories have project views with typical timing only, and no GDS:
  they are black boxes in DRC and LVS, and their figures are estimates.
  The flow extracts one SPEF for all corners, since the kit has one set of
  extraction rules.
- The sign-off command refuses `--record` and `--release` in one run, so
  each release takes two runs (runs/release-1.0.rst, runs/release-1.1.rst).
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
extracted wires, the hold buffers of the routed netlist (at most 1,500), and
the stress and long-packet runs. `make drop-pictures` draws the static drop
of each rail from a sign-off run's maps (`runs/ir_vdd.png`,
`runs/ir_vss.png`). `make model` runs the protocol and network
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
| `doc/` | the plan, the interface specification, the design review, the integration notes and pin table |
| `runs/` | the run table, run records and the layout pictures |
| `tests/cases/` | bad inputs that each own check must fail on |
