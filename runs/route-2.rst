Layout of the second review's RTL
=================================

The RTL changed after the freeze for the six cases of the second review
(output VC, listed configuration packets, the hold of ``credit_ready``,
three requests a VC and three granted packets with a look-ahead of twelve
entries). The outline stayed as frozen. The flow ran from a clean checkout
of commit 2502b47 with 4 threads a stage.

============= ============ ============ ========== ========== =========================
stage         setup WNS    setup TNS    hold WNS   cells      other
============= ============ ============ ========== ========== =========================
synthesis     -2 (est.)    n/a          n/a        40,929     area 10,041.0 um2
floorplan     n/a          n/a          n/a        n/a        49.77% (48.02% at freeze)
placement     +59.4 ps     0            not run    48,782     56.3% after placement
clock tree    +60.0 ps     0            +5.2 ps    50,540     insertion 237 ps (clk)
global route  +46.4 ps     0            +0.6 ps    50,540     overflow 0
repair        +45.1 ps     0            +6.6 ps    51,252     712 cells added
routed        +55.5 ps     0            +2.1 ps    51,252     0 router violations
============= ============ ============ ========== ========== =========================

Slack here is the flow's own. Synthesis counts 2,450 more cells and about
650 more registers than at the freeze (of which grants 208, look-ahead 232,
requests 131 and the sideband write buffer 32), and 3.4% more area.

The first attempt stopped at global routing with one track of overflow on
one M3 edge in the middle of the core, at (50 to 52, 57 to 59 um), where
the router put the demand at 96% of what detailed routing can fill and
said the edge had free tracks. The RTL of commit 8690dd8, a few gates
different, had routed with the same settings. We tried one change at a time
from the same netlist, each judged at global route:

============================= ==========================================
change                        global route
============================= ==========================================
M3 reserve 0.20 (was 0.25)    one track over, same edge
placement density 0.60        one track over, at (50.7, 61.6 um)
placement density 0.58        one track over, at (85.5, 38.8 um)
M3 reserve 0.10               no overflow, routed with no violation
============================= ==========================================

M3 is the busiest vertical layer (31% of its derated tracks) and the
overflow was against the reserve, not the tracks, so the lighter M3
reserve was kept. The placement densities were not.

The flow's own IR estimate after placement is 3.40% on VDD and 3.38% on
VSS at the slow corner with default activity. The sign-off figure, with the
workload's activity and the supply pins as sources, is in signoff-3.
