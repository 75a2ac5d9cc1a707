# iport

`iport` is one input port of a 64-port HyperX cluster switch (45 network ports
in three dimensions of 16 switches, and 19 terminal ports). It receives packets
from one link on its own clock, routes each packet with dimension-adaptive
routing from three route tables and a congestion tracker fed by the switch's
credit bus, buffers the words of eight virtual channels in four two-port
memories, and sends them to the crossbar when the central allocator grants.
It is built on ASAP7 with M8 and M9 removed, at 900 MHz at the slow corner,
and is placed 64 times in the switch.

<img src="runs/route.png" width="150" alt="routed iport: route tables in the north half, sideband and data memory column in the east">

The figures below come from commit 21b622b: the layout that its flow builds
(`make eco`) and a whole run of the sign-off command on it, which gave
SIGNOFF PASS (run `signoff-2` in [runs/README.rst](runs/README.rst)).
Memory timing and power rest on typical-only views, so slack, power and IR
drop are estimates.

| target | limit | measured |
|---|---|---|
| core clock `clk`, setup at SS, func | 1.111 ns | +59.7 ps WNS, TNS 0 (placed, ideal clocks: +65.4 ps, run placement-2) |
| receive clock `rx_clk` | 1.28 ns | met (in the setup figure above) |
| hold at FF (and SS, TT), func and shift | 0 | +4.3 ps worst |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off `sdc`, `constrained`, `slack` pass |
| clock skew at port registers | 55.6 ps (5%) | 38.3 ps (clk), 3.2 ps (rx_clk) |
| clock-pin slew at TT | 60 ps | 31.2 ps |
| outline | aspect 1.6, 48% at the floorplan | core 112.428 x 179.820 um (1.599), 48.02%; die 116.748 x 184.140 um |
| instances | about 50,000 (ceiling 100,000) | 38,479 synthesized, 49,001 placed and routed, 8 macros |
| `NUM_VCS` | 6 to 8 | 8 |
| signal layers | M2 to M7, nothing above M7 | sign-off `routing` pass, GDS check pass |
| grid track share | 25% on M6 and on M7 | 24.5% (M6), 23.5% (M7) |
| static IR drop at TT | 3% per rail | 2.92% (20.4 mV), estimate |
| SLVT share | 25% | 0% |
| link throughput | 1.0 word per link cycle | 1.0 |
| crossbar throughput | 1.0 word per core cycle | 1.0 |
| routing rate | 0.5 decisions per core cycle | 0.5535 |
| header to allocator request, uncontended | 9 core cycles | 6 |
| power (workload, TT) | none | 59.8 mW, of which 46.8 mW memories (estimate) |

## Status

Closed:

- RTL, reference model and testbench: all twelve bench runs pass, with
  coverage of 99.5% of lines and 99.8% of branches and 27 of 30 and 19 of 20
  mutants caught. The RTL assertions run in a second pass of the bench
  (`make bench-assert`), because the sign-off bench builds without them.
- The flow from synthesis to a routed GDS, with a scripted ECO stage and the
  hand-off views.
- Sign-off: a whole run of the sign-off command gave SIGNOFF PASS
  (`signoff-2`), and the project's own checks pass: scan shift through all
  eight chains, no unknown control output after reset, SLVT share, grid track
  share, no GDS shape above M7, and the clock trees (`checks-1`). The GDS
  check first found the placement fence on a layer of its own; the GDS was
  streamed again without it and DRC and LVS passed again (`gds-2`).
  `signoff/pending` is empty of rows, so it is not kept.
- RTL freeze: the RTL is frozen at commit 21b622b. The measured area is
  5,495 um2 of standard cells and 4,213 um2 of memories, which at 48% and
  aspect 1.6 gives a core of 112.428 x 179.820 um and a die of 116.748 x
  184.140 um, now fixed in `flow/settings.tcl`. An RTL change from now on
  needs a reason from a report, a review or a failing test, written in its
  commit.

Open:

- `make signoff` has not been run from a clean checkout in one piece; its
  parts ran one after the other on one build folder.
- A backlog of single-word packets in one VC whose headers skipped the full
  route queue drains at about one packet every 13 cycles, not one every two
  (doc/plan.rst, section Pipeline). No bench run measures it.
- The route queue head waits behind at most fifteen overflow lookups. No
  directed test holds the queue under a sustained stream of overflow heads.
- The memories have project views with typical timing only, and no GDS:
  they are black boxes in DRC and LVS, and their figures are estimates.
- The hand-off views (`make handoff`: abstract LEF, timing models at SS, TT
  and FF, netlist, GDS, SPEF, SDC, and `scripts/derive_stack.tcl`) are
  checked only for their pin lists. The flow extracts one SPEF for all
  corners.
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Using it

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the bench again with the RTL assertions on and its failing run, the
flow from synthesis through placement, the equivalence check of the placed
netlist, the early sign-off check on the placed design, and the floorplan and
scan check with its failing run. `make` builds through the routed GDS, the
ECO stage and the hand-off views in `build/flow/handoff/`, and `make signoff` runs the whole sign-off and the project's own
checks (`make checks`). `make model` runs the protocol models (outside CI,
needs the `rumur` package).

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
| `scripts/` | the derived seven-layer stack, the project's own checks, the layout picture |
| `model/` | Murphi models of the credit protocol and the buffer pipeline |
| `signoff/` | sign-off configuration, locked limits, supply feed points |
| `doc/` | the plan, the interface specification, the design review |
| `runs/` | the run table, run records and the layout pictures |
