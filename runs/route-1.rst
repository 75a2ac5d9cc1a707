First routed layout
===================

The flow ran from synthesis to the ECO stage on the RTL frozen at commit
21b622b, with 4 threads for synthesis and the layout stages.

============= ============ ============ ========== ========== =========
stage         setup WNS    setup TNS    hold WNS   cells      other
============= ============ ============ ========== ========== =========
placement     +83.1 ps     0            not run    45,946     54.2% utilization
clock tree    +7.4 ps      0            +5.2 ps    48,394     6,448 hold buffers
global route  -12.2 ps     -57.3 ps     +1.5 ps    48,394     overflow 0
repair        +20.6 ps     0            +6.5 ps    49,001     607 cells added
routed        +30.4 ps     0            +4.7 ps    49,001     0 router violations
============= ============ ============ ========== ========== =========

Slack here is the flow's own, on its own extraction. Clock insertion at the
slow corner is 231 ps for ``clk`` and 180 ps for ``rx_clk``, with the tree's
skew bounded at 25 ps.

The first attempt stopped at global routing with one track of overflow on one
gcell edge. Each of three changes, tried one at a time, still left one edge
over: 100 congestion iterations in place of 50, a lighter adjustment on M6
and M7, and a placement density of 0.58 in place of 0.62. None was kept.
The router's report placed it on M2, against the adjusted capacity, with free
tracks left on that edge; M2 carries 16% of its tracks. A lighter adjustment
on M2 alone (0.20 against 0.25 on the other layers) removed it, and detailed
routing finished with no violation.

Before that, memories placed on the row grid alone put their M4 pins between
routing tracks, and detailed routing stopped on 783 memory pins. The memories
now stand on a 2.16 um grid, the common multiple of the row height and the M4
pitch.

Holding every flop in LVT, as the plan asks, cost 6,448 hold buffers at the
fast corner (about 2,700 when repair was free to turn flops into RVT).
