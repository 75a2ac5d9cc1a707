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

The figures below come from commit b4e36f0, release 1.2. In a fresh clone
in the project's folder, `make signoff SIGNOFF_FLAGS=--record` rebuilt
synthesis, every layout stage and the hand-off views, gave SIGNOFF PASS and
renewed `runs/signoff.csv` (commit b17402c), and the project's own checks
and the checks of the hand-off views passed. Then `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of b17402c gave SIGNOFF PASS with
every goal met, and the own checks and hand-off checks passed again (run
`release-1.2` in [runs/README.rst](runs/README.rst)). Releases are named by
their commits in the table Releases of [runs/README.rst](runs/README.rst):
release 1.0 is c442b2e, release 1.1 is 9c10839 and release 1.2 is b4e36f0.
To rebuild a release, clone the repository into the project's folder, check
out the release's commit and run `make signoff`. Memory timing and power
rest on typical-only views, so slack, power and IR drop are estimates.

Release 1.2 routes headers that find the route queue full from decision
fields in their sideband entries, so bursts that overfill the queue keep one
decision every two cycles. Its outline and every pin are release 1.1's: the
flow places the pins from `flow/iport_pins.def`, and sign-off's `frozen`
check holds the outline, the pin shapes and their order to it.

| target | limit | measured |
|---|---|---|
| core clock `clk`, setup at SS, func | 1.111 ns | +59.9 ps WNS, TNS 0 |
| receive clock `rx_clk` | 1.28 ns | met (in the setup figure above) |
| hold at FF (and SS, TT), func and shift | 0 | +8.0 ps worst |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off `sdc`, `constrained`, `slack` pass; hand-off models within 8.4 ps of flat timing |
| clock skew at port registers | 55.6 ps (5%) | 36.8 ps (worst of both clocks) |
| clock-pin slew at TT | 60 ps | 32.7 ps |
| outline (die area) | 21,498 um2, frozen at RTL freeze | core 112.428 x 179.820 um, die 116.748 x 184.140 um (21,498 um2); sign-off `frozen` holds outline, pins and pin order to release 1.1 |
| instances | about 50,000 (ceiling 100,000); placed cells at most 56,000 (goal since release 1.1) | 49,931 synthesized, 55,850 placed and routed, 8 macros |
| hold buffers in the routed netlist | at most 1,500 | 1,164 (release 1.1: 1,065) |
| `NUM_VCS` | 6 to 8 | 8 |
| signal layers | M2 to M7, nothing above M7 | sign-off `routing` pass, GDS check pass |
| grid track share | 25% on M6 and on M7 | 23.9% (M6), 23.5% (M7) |
| static IR drop at TT | 3% a rail, shared as 2.5% for the block and 0.5% for the switch | 2.15% VDD (15.1 mV), 2.09% VSS, estimate |
| SLVT share | 25% | 0% |
| link throughput, any VCs / one VC | 1.0 word per link cycle | 1.0 / 1.0 |
| crossbar throughput, grants three cycles late, any VCs / one VC / one VC of skipped headers | 1.0 word per core cycle | 1.0 / 1.0 / 1.0 |
| routing rate, several VCs / one VC | 0.5 decisions per core cycle | 0.557 / 0.500 |
| routing rate of bursts that overfill the route queue, worst of two, three and eight VCs | 0.5 | 0.500 (release 1.1: 0.403) |
| header to allocator request, uncontended | 9 core cycles | 6 |
| power (workload, TT) | none | 62.6 mW, of which 47.0 mW memories (estimate; release 1.1: 61.2 mW) |

## Status

Closed:

- RTL, reference model and testbench: all twelve sign-off bench runs pass,
  with coverage of 99.8% of lines and 99.8% of branches and 28 of 30 and 19
  of 20 mutants caught. The RTL assertions run in a second pass of the bench
  (`make bench-assert`), because the sign-off bench builds without them.
  `make bench-stress` (grants held in advance, 201 seeds) and
  `make bench-overflow-all-vcs` (overflowed long packets on every VC) pass.
- Release 1.2, headers that skip a full route queue: header decode writes
  their decision fields (offsets from `SELF` in place of coordinates) into
  the sideband entry, the look-ahead keeps them within four packets of the
  VC's next request, a lookup pool of eight slots offers the nearest to the
  route unit, and the route unit takes it or the queue head, whichever is
  nearer to its VC's next request. Bursts on two, three and eight VCs that
  overfill the queue are routed at 0.500 decisions a cycle (release 1.1:
  0.403), and a one-VC backlog of skipped two-word packets leaves at one
  word a cycle (0.19). The change was reviewed before the RTL
  (doc/design_review.rst, section Review of the skipped-header change, eight
  faults, each with a fix and a test), the buffer model follows it
  (`make model`), and it costs 1,186 registers and 3,713 placed cells
  (runs/skipped-1.rst, runs/skipped-2.rst).
- Release 1.2, the abstract: the pins stage places every pin from release
  1.1's outline and pins (`flow/iport_pins.def`, written by
  `make pin-start`), sign-off's `frozen` check passes with `pins`,
  `pin_order` and `outline`, and `doc/pins.rst` regenerated from release
  1.2's abstract equals release 1.1's. The clock arrivals, power and drop
  that moved are in doc/integration.rst.
- Routing on one VC: the route queue holds `R - 1` headers (31 at eight
  VCs), so the headers of one VC never skip it. A burst of single-word
  packets on one VC is routed at 0.500 decisions a cycle. The look-ahead
  takes entries from the sideband write buffer, with or without their
  route, so packets granted in advance do not start late behind arrivals.
- Release 1.1: once the clock tree is built, the scan chains are stitched
  again in the order of a walk through each domain's tree, hold repair takes
  the kit's delay cells (runs/hold-1.rst), and M4 straps, wider M5 straps
  over the memories and the moved memories keep the block's own drop within
  the 2.5% that leaves the switch 0.5% (runs/grid-1.rst; pictures
  [VDD](runs/ir_vdd.png) and [VSS](runs/ir_vss.png), release 1.2).
  `make check-hold-buffers` holds the hold buffers to 1,500.
- The own checks' bad inputs in `tests/cases/` are planted by the sign-off
  `faults` check (6 of 6 caught). The hold buffer check's bad netlist and
  the clock check's missing and partial SPEF are planted by their own
  `-test` targets instead.
- The flow from synthesis to a routed GDS inside the frozen outline, with a
  scripted ECO stage and the hand-off views, and the checks of the hand-off
  views (`make handoff-checks`): the abstract against the GDS labels and the
  netlist, and a parent design with two instances timed through the
  Liberty models at SS and FF against flat timing (largest difference 8.4
  ps, tolerance 10 ps). They leave out the TT model, shift mode, the
  parent's own wires and antenna figures, and the memories keep their
  typical views at every corner (doc/integration.rst, section Checks of the
  views). doc/integration.rst tells the switch how to place and connect the
  block.
- Sign-off and release 1.2: SIGNOFF PASS with `--record` (31 checks pass,
  `frozen` among them) and SIGNOFF PASS with `--release` (32 checks,
  `record` among them), every goal met, and the project's own checks pass
  (9 of 9: scan shift through all eight chains, no unknown control output
  after reset, SLVT share, grid track share, no GDS shape above M7, the
  clock trees on the extracted wires, the hold buffers, all 201 stress seeds
  and the long-packet case on every VC) with the checks of the hand-off
  views (4 of 4). `signoff/pending` holds no row.

Open:

- Three mutants survive. 4 (a bit of the refill rotation's comparison in the
  read logic) changes only which VC's prefetch register is refilled first,
  which no port shows apart from timing the interface specification leaves
  free; 19 (the receive reset synchronizer's first stage without reset)
  moves the rise of `credit_ready` by one link cycle, which section Resets
  leaves free. 104 (the route lookup's count of skipped lookups issued while
  the queue head waits, kept across a core reset) is in logic that release
  1.2 changed, and no test catches it, because it does not show at the ports
  at the specified clocks: after a core reset the queue and the pool start
  empty, and the link cannot bring the 31 headers that fill the queue
  without a queue decision between them, which clears the count before a
  skipped lookup can read it. A copy of the RTL with a second, correctly
  reset count showed this over all bench runs, and a case built to carry
  the count across a reset gave the same port trace with and without the
  mutant. Only a core clock slower than the link clock could show it.
- The block's drop leaves 0.35% on VDD of its 2.5% share, and the switch's
  0.5% asks its grid for about 0.6 mOhm in any part shared by all 64
  copies; no switch-level estimate backs the split yet
  (doc/integration.rst, section Power).
- The routing rate of 0.500 for bursts that overfill the queue has no
  margin: the route unit starts a lookup every second cycle from the first
  request to the last, so a lost cycle anywhere would show. The overflow
  run's drain from a standing backlog measures 0.5000 against its bound of
  0.5 for the same reason (runs/skipped-2.rst).
- Placed cells are 55,850 against the goal of 56,000, 150 to spare.
- The hold buffers left guard mostly the memory inputs, which need 55 ps of
  hold with the derate on their typical-only views, and the inputs, whose
  budget lets data change at the registers' mean clock arrival.
- At `NUM_VCS` 6 a configuration request and its reply take at most six
  network hops, so a port four hops from the requesting terminal is
  configured from a nearer terminal. The network model checks two-hop routes
  only, and the buffer model runs at small sizes (model/README.rst).
- No sign-off bench run writes `SELF` while headers that skipped the queue
  wait with adaptive routing on, so the reference model's acceptance of a
  decision from the offsets at arrival is not exercised there.
- The memories have project views with typical timing only, and no GDS:
  they are black boxes in DRC and LVS, and their figures are estimates.
  The flow extracts one SPEF for all corners, since the kit has one set of
  extraction rules.
- The sign-off command refuses `--record` and `--release` in one run, so
  each release takes two runs (runs/release-1.0.rst to runs/release-1.2.rst).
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
the stress and long-packet runs. `make pin-start` writes the outline and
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
| `doc/` | the plan, the interface specification, the design review, the integration notes and pin table |
| `runs/` | the run table, run records and the layout pictures |
| `tests/cases/` | bad inputs that each own check must fail on |
