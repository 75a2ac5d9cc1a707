Placement trial
===============

The flow ran from a clean checkout of commit 92b67de through synthesis, the
floorplan, scan insertion and stitching, and timing-driven placement with
repair at the slow corner, with ideal clocks.

========================== =================================
figure                     value
========================== =================================
synthesized cells          37,758 (9,656 um2 with macros)
placed instances           45,277
die                        116.4 x 183.6 um
core                       112.1 x 179.3 um, aspect 1.60
utilization, floorplan     48.0%
utilization, placed        54.1%
setup WNS / TNS            +71.9 ps / 0
scan chains                6 on clk (1,395 flops), 2 on rx_clk (1,196)
========================== =================================

The worst path runs from the route result in the sideband write buffer
through the request logic (about 30 cells) to the request registers:

.. code-block:: text

   +71.9 ps  u_buffer.u_sideband_buffer.routed_end[2] -> u_buffer.u_request.owed[2][0]

A first placement put 58 of the ``xbar_data`` output registers up to 80 um
from their pins, and the east budget leaves 359 ps inside the block. We fixed
the 338 east and north port registers next to their pins before global
placement. After that no port path was among the five worst paths of
``clk``, which all lie in the request logic (+71.9 to +77.4 ps).

The early sign-off check (constraints, exceptions and taps in both modes) and
the equivalence check of the placed netlist against the RTL both passed on
this run. Clock trees, routing and hold were not run.

The flow's own IR estimate after placement is 22.6 mV of drop, at the slow
corner's 0.63 V with default activity, against a limit of 3% (18.9 mV at that
supply, 21 mV at 0.7 V). It is an estimate before routing, and the grid is
being reworked. It is listed as open.
