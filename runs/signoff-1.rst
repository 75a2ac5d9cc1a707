First whole sign-off run
========================

The sign-off command ran in full, with 8 threads, on the layout of route-1 at
commit f5ebf15 (the flow files are those of 21b622b). It took 30 minutes.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 146 s
           fail unlisted/func: 2129 crossings with no [[crossing]] entry
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iport
   SIGNOFF FAIL iport (not signed off): 28 passed; failed: crossings, record

Every other check passed: bench, coverage, mutants, gate simulation, size,
equivalence, RTL match, structure, placement, macros, grid, routing, power,
IR drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, rebuilt and goals.

============================== ==================================
figure                         value
============================== ==================================
setup WNS, func, SS            +59.7 ps
setup WNS, shift, SS           +98.7 ps
hold WNS, func and shift, FF   +4.3 ps
clock skew / latency           48.7 ps / 228 ps
port-register skew, clk        38.3 ps (limit 55.6 ps)
clock-pin slew at TT           31.2 ps (limit 60 ps)
power, workload at TT          59.8 mW (memories 46.8 mW)
static IR drop                 2.92% (20.4 mV, limit 3%)
DRC                            0 (111,087 markers in rules that stock blocks break too)
coverage                       99.5% lines, 99.8% branches
mutants                        27 of 30, 19 of 20 in control logic
============================== ==================================

The memory power is what their Liberty states plus the requirement's figure
for each memory, so the drop is an estimate and on the high side. The IR
sources are the 100 VDD and 102 VSS supply pins on the four edges; the
flow's own estimate before routing, at the slow corner with default
activity, had been 3.0 to 3.4%.

Crossings failed for want of entries. We listed the Gray pointers and the
receive-ready level as synchronizers, the FIFO storage read as qualified, and
both reset pins as resets. Run alone (``--only crossings``, run crossings-1),
the check then passed 7 of 7 items. The record check needs a run with
``--record``, which followed (signoff-2).

Not run in this record: the project's own checks (scan shift, unknown
outputs, SLVT share, grid share, GDS layers, clocks).
