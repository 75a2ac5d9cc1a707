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

The figures below come from commit 2502b47: a `make signoff` from a clean
checkout, which built the layout and gave SIGNOFF PASS with the project's own
checks passing (run `signoff-3` in [runs/README.rst](runs/README.rst)).
Later commits leave the RTL, constraints and layout scripts as they were and
change only the testbench, the documents and the make targets around them.
Memory timing and power rest on typical-only views, so slack, power and IR
drop are estimates.

| target | limit | measured |
|---|---|---|
| core clock `clk`, setup at SS, func | 1.111 ns | +92.9 ps WNS, TNS 0 (placed, ideal clocks: +59.4 ps, run route-2) |
| receive clock `rx_clk` | 1.28 ns | met (in the setup figure above) |
| hold at FF (and SS, TT), func and shift | 0 | +4.4 ps worst |
| port budgets (link 576, credit 444, cbus 500, alloc and xbar 722 ps) | as the limits | sign-off `sdc`, `constrained`, `slack` pass |
| clock skew at port registers | 55.6 ps (5%) | 36.9 ps (clk), 6.3 ps (rx_clk) |
| clock-pin slew at TT | 60 ps | 32.1 ps |
| outline | aspect 1.6, 48% at the floorplan at RTL freeze | core 112.428 x 179.820 um (1.599), 48.02% at the freeze, 49.77% now; die 116.748 x 184.140 um |
| instances | about 50,000 (ceiling 100,000) | 40,921 synthesized, 51,252 placed and routed, 8 macros |
| `NUM_VCS` | 6 to 8 | 8 |
| signal layers | M2 to M7, nothing above M7 | sign-off `routing` pass, GDS check pass |
| grid track share | 25% on M6 and on M7 | 23.9% (M6), 23.5% (M7) |
| static IR drop at TT | 3% per rail | 2.91% VSS, 2.85% VDD (20.4 mV), estimate |
| SLVT share | 25% | 0% |
| link throughput | 1.0 word per link cycle | 1.0 |
| crossbar throughput, grants three cycles after request | 1.0 word per core cycle | 1.0 |
| routing rate | 0.5 decisions per core cycle | 0.552 |
| header to allocator request, uncontended | 9 core cycles | 6 |
| power (workload, TT) | none | 60.0 mW, of which 46.6 mW memories (estimate) |

## Status

Closed:

- RTL, reference model and testbench: all twelve bench runs pass, with
  coverage of 99.3% of lines and 99.6% of branches and 27 of 30 and 19 of 20
  mutants caught. The RTL assertions run in a second pass of the bench
  (`make bench-assert`), because the sign-off bench builds without them.
- The six cases of the second review of the plan (doc/design_review.rst):
  packets now move one VC up at each network hop (header field `hops`,
  output `alloc_req_out_vc`), configuration packets carry a list of output
  ports so that every port of a remote switch can be configured, `credit_ready`
  stays low for 256 core cycles against a link round trip of up to 256 ns,
  and the port keeps three requests a VC and two grants in advance, which
  holds 1.0 word a cycle with grants three cycles late. The starvation of the
  route queue and the second link reset were already handled. Each case has
  a directed bench run (runs/bench-cases.rst), and a network model
  (`model/vc_order.m`) shows the deadlock of the old VC rule.
- The flow from synthesis to a routed GDS, with a scripted ECO stage and the
  hand-off views.
- Sign-off: `make signoff` from a clean checkout gave SIGNOFF PASS and the
  project's own checks pass: scan shift through all eight chains, no unknown
  control output after reset, SLVT share, grid track share, no GDS shape
  above M7, and the clock trees (`signoff-3`). `signoff/pending` is empty of
  rows, so it is not kept.
- RTL freeze: the outline was frozen at commit 21b622b from 9,708.8 um2 of
  cells and memories at 48%, a core of 112.428 x 179.820 um and a die of
  116.748 x 184.140 um, fixed in `flow/settings.tcl`. The fixes of the second
  review changed the RTL since, inside that outline. They add 3.4% of cell
  area, so the utilization at the floorplan is now 49.77%. The floorplan
  check holds the outline and the 48% of the freeze, and reports today's
  figure.

Open:

- `make bench-stress` fails on 28 of 201 seeds: under packets of one to three
  words at the full link rate, a packet granted in advance sometimes starts 1
  to 7 cycles after the tail before it, where the interface specification
  says the next cycle. Its route still waits for the sideband write port
  behind arriving words when its grant comes. The sustained figures are not
  affected (the workload run measures 1.0), but the rule is missed. A fix
  would hand routes to the look-ahead before they are written, which changes
  the model-checked write rule.
- Seed 237 of the same test shows a one-cycle pause inside a packet buffered
  whole. The look-ahead gives up the leaving VC's read at a tail while the
  next grant is not yet seen, though that VC's own next packet is requested
  and is granted a cycle later, so its second entry is read one cycle late.
  Keeping the read in that case cures the seed, but it moved the late starts
  above from 28 to 29 of 201 seeds and was not taken.
- A backlog of single-word packets in one VC whose headers skipped the full
  route queue drains at one packet every 13 cycles, not one every two
  (doc/plan.rst, section Pipeline). The `overflow` run measures 13.00 cycles
  a packet over the 10 of 31 packets of such a burst that skipped the queue
  (commit b08874b). Across several VCs the rate of 0.5 holds.
- Four mutants survive (sign-off report of `signoff-3`): the receive reset
  synchronizer's first stage without reset and a route-unit counter kept
  across a core reset, which no test from the specification can tell apart,
  and the refill rotation and one VC counted as always waiting, which change
  only timing and order that the specification leaves free in the runs so
  far.
- At `NUM_VCS` 6 a configuration request and its reply take at most six
  network hops, so a port four hops from the requesting terminal is
  configured from a nearer terminal. The network model checks two-hop routes
  only.
- The memories have project views with typical timing only, and no GDS:
  they are black boxes in DRC and LVS, and their figures are estimates.
- The hand-off views (`make handoff`: abstract LEF, timing models at SS, TT
  and FF, each written in a session of its own, netlist, GDS, SPEF, SDC, and
  `scripts/derive_stack.tcl`) are checked only for their pin lists. The flow
  extracts one SPEF for all corners.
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
checks (`make checks`). `make model` runs the protocol and network models
(outside CI, needs the `rumur` package), and `make bench-stress` runs the
stress test of grants held in advance, which fails today (see Open).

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
| `model/` | Murphi models of the credit protocol, the buffer pipeline and the VC order across four switches |
| `signoff/` | sign-off configuration, locked limits, supply feed points |
| `doc/` | the plan, the interface specification, the design review |
| `runs/` | the run table, run records and the layout pictures |
