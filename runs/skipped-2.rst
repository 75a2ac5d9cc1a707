skipped-2: routing skipped headers from their sideband entries
==============================================================

A header that finds the route queue full now has its decision fields written
into its sideband entry, and the look-ahead brings it back to the route unit
once it is within four packets of its VC's next request (plan, section
Pipeline). The first form of the change (runs/skipped-1.rst) lost one or two
decisions in each burst. The review of the plan (doc/design_review.rst,
section Review of the skipped-header change) found why, and each step below
was judged in the simulator on the overflow run, whose bursts on two, three
and eight VCs give the sign-off figure and whose drain from a standing
backlog must stay at 0.5 or more.

======================================================= ====== ====== ====== =======
step                                                    2 VCs  3 VCs  8 VCs  drain
======================================================= ====== ====== ====== =======
release 1.1: routed at the head of the VC               0.4628 0.4029 0.4963 0.5125
first form: four places, skipped lookups first          0.4987 0.4987 0.5000 0.4985
queued headers kept without their route                 0.5000 0.4987 0.4761 0.5020
the same, queue first, skipped behind at most 15        0.4403 0.4139 0.4198 0.4940
skipped first only for a VC's next two packets          0.4987 0.4888 0.4950 0.4915
nearer to its VC's next request first, ties to queue    0.5000 0.5000 0.5000 0.4955
and the pool offers its nearest of four                 0.5000 0.5000 0.5000 0.4985
and of eight                                            0.5000 0.5000 0.5000 0.5000
======================================================= ====== ====== ====== =======

With skipped lookups always first, the route unit spent the end of the
eight-VC burst on headers four or five packets from their VC's next request,
while the candidates waited in the queue, and 40 routed packets were still
to be requested when the last decision was made. Taking whichever side is
nearer to its VC's next request keeps every decision close to a request.
The drain check is the tightest: the route unit starts a lookup every second
cycle throughout its window, so the rate of requests in the window moves
with the few routed packets that wait for an older one. Six places a VC or a
pool of six slots each fell below 0.5 in one of the cases.

Size
----

The first full synthesis counted 52,038 cells, about 5,500 more than release
1.1, which would have placed some 57,600 cells against the goal of 56,000.
Synthesizing the changed modules alone showed where: the request logic's
shifting places (+2,600), the pool's choice of the nearest slot by
subtracting packet numbers (+1,100 over the old overflow offer), the
look-ahead (+780), the route lookup (+350), header decode (+390) and the
route queue (+170).

=============================================================== ============ ============
change                                                          synthesized  placed
=============================================================== ============ ============
first full synthesis                                            52,038       not run
places as fixed slots by packet number, pool places counted down 49,935      56,107
look-ahead of fourteen entries instead of sixteen               50,280       56,364
sixteen entries, a tail's length without the slot test          49,939       55,850
=============================================================== ============ ============

A slot indexed by the low bits of the packet number needs no shift, and each
slot's fields sit behind a clock gate. The pool keeps a two-bit count of the
packets between each slot and its VC's next request, counted down at each
request, in place of a subtraction. Fourteen look-ahead entries were smaller
alone but larger in the whole design, where synthesis sized the non-power
of two wrap for timing. Dropping the slot test from the tail entry's length
took the path from the look-ahead's returning address to the slots' length
gates, which synthesis estimated at -17 ps, off the critical list.

The placed design also needed the global route's reserves lowered: with
0.20 on M2 one edge at the east side of the receive strip stood one track
over, and with 0.10 on M3 one edge in the middle of the core. At 0.15 and
0.05 the global route ends without overflow and the router leaves no
violation. A placement density of 0.60 instead moved the M2 edge along the
strip.

Cost against release 1.1
------------------------

From the sign-off of commit b4e36f0 (run release-1.2, with --record) against
that of commit 9c10839 (release 1.1). Power, slack and drop rest on the
memories' typical-only views and are estimates.

========================================= ================ ================ ==========
figure                                    release 1.1      release 1.2      change
========================================= ================ ================ ==========
synthesized cells                         46,537           49,931           +3,394
placed cells (goal at most 56,000)        52,137           55,850           +3,713
registers                                 13,477           14,663           +1,186
cell area                                 8,519.6 um2      9,222.2 um2      +8.2%
power at the workload, TT                 61.2 mW          62.6 mW          +1.3 mW
setup WNS, SS                             +67.2 ps         +59.9 ps         -7.3 ps
hold WNS, FF                              +8.5 ps          +8.0 ps          -0.5 ps
hold buffers (limit 1,500)                1,065            1,164            +99
========================================= ================ ================ ==========

The registers added are the four route places a VC (8 x 4 x 21 bits with
their clock gates), the lookup pool (8 x 33 bits), the look-ahead's four
more entries a VC (8 x 4 x 6 bits), the route queue's packet numbers (31 x
6 bits) and header decode's packet counters and the skipped header's fields
through cycles 1 to 3, less the old overflow offer.

The sign-off's five worst setup paths at SS in ``func`` all run through the
changed logic, from the look-ahead's scan position in the request logic to
the sideband memory's read address, as release 1.1's did:

====== ======================================================= ==============================================
slack  start point                                             end point
====== ======================================================= ==============================================
+59.9  ``u_buffer.u_request.scan_sequence[1][0]``               ``u_buffer.u_sideband.u_sram/rd_addr_in[5]``
+60.7  ``u_buffer.u_request.scan_sequence[1][0]``               ``u_buffer.u_sideband.u_sram/rd_addr_in[3]``
+61.2  ``u_buffer.u_request.scan_sequence[1][0]``               ``u_buffer.u_sideband.u_sram/rd_addr_in[2]``
+61.5  ``u_buffer.u_request.scan_sequence[1][0]``               ``u_buffer.u_sideband.u_sram/rd_addr_in[7]``
+64.0  ``u_buffer.u_request.scan_sequence[1][0]``               ``u_buffer.u_sideband.u_sram/rd_addr_in[4]``
====== ======================================================= ==============================================

The report names one path for each address bit. The router's own
timer, run on the same netlist and SPEF at SS with the functional
constraints (without the derate and without removing the clock
reconvergence pessimism, so 10 to 15 ps short of the sign-off), gives the
worst paths into the other changed registers: +45.4 ps from the write
buffer's ``left_slot[1]`` to the look-ahead's ``g_vc[3].unread[5]``, +47.0
ps from the same register to a place's length gate in the request logic,
+47.4 ps from ``next_request[2][1]`` to a place's ``known_reg``, +47.6 ps from
``left_slot[5]`` to the look-ahead's ``g_vc[5].count[4]`` and +48.2 ps from
the grant logic's ``grant_valid`` to the look-ahead's ``flight_address[1]``.
They run through the write buffer's match of the look-ahead's returning
address and the request logic's decision to keep the entry.
