skipped-1: routing rate of bursts that overfill the route queue
===============================================================

The overflow run now ends with three bursts of single-word packets, on VCs
1 and 4 (200 packets), on VCs 0, 2 and 5 (198) and on all eight VCs (200),
each on a quiet block. The upstream sends on the VC with the most packets
queued, as fast as the link and its credits allow, and the allocator model
grants three cycles after each request. Each burst is long enough that more
than ``R - 1`` unrouted headers of several VCs pile up, so headers find the
route queue full. The routing rate of a burst is its number of packets less
one, divided by the core cycles from its first allocator request to its
last (interface specification, section Throughput). The run prints the worst
of the three as ``FIGURE skipped_route_decisions_per_cycle``, and sign-off
holds it to the goal ``bench_skipped_route_decisions_per_cycle >= 0.5``.
The bursts could not be a thirteenth run, since the sign-off bench takes at
most twelve.

Release 1.1's RTL
-----------------

In the simulator, on the RTL of release 1.1 (commit 9c10839, unchanged
since), the run passes its checks and gives::

    skipped routing on 2 VCs: 200 packets, rate 0.4628
    skipped routing on 3 VCs: 198 packets, rate 0.4029
    skipped routing on 8 VCs: 200 packets, rate 0.4963
    FIGURE skipped_route_decisions_per_cycle 0.4029
    BENCH PASS

Run on its own (``+test=skipped_routing``, from a fresh setup) the same
bursts give 0.4650, 0.4079 and 0.5000. A header that found the queue full is
looked up only once every older word of its VC has left, so a VC whose
remaining headers all skipped the queue routes about one packet every 13
cycles, and with fewer than about seven such VCs the route unit waits. The
figure misses the goal, which stands in ``signoff/pending`` with it.

These bursts leave only part of each VC's headers skipped (at least 14, 41
and 52 in the three bursts), because credits return while the burst is sent.
A standing backlog behind held grants, in which nearly every header of two
VCs skips the queue, should give lower rates. No run measures that case yet.

Trial: lookups from the sideband entry
---------------------------------------

A first change, kept on a side branch and not taken, writes the decision
fields of a skipped header (offsets from ``SELF`` instead of coordinates, 23
bits) into its sideband entry, lets the look-ahead push it into a
four-entry lookup queue once it is within the places of routes that the
request logic keeps for each VC, and pairs every route result with its
packet by VC and packet number. With four and with six places a VC:

=============================== ============ ============ ============
run (simulator)                 release 1.1  four places  six places
=============================== ============ ============ ============
skipped routing, 2 VCs           0.4650       0.4987       0.4987
skipped routing, 3 VCs           0.4079       0.4987       0.4913
skipped routing, 8 VCs           0.5000       0.5000       0.5000
overflow, backlog drain          0.5125       0.4985       0.4990
=============================== ============ ============ ============

Every other bench run, the overflow run on every VC and the ten seeds of
the stress slice passed on the trial. It still loses a cycle or more in each
burst: in the two-VC burst the route queue ran empty in one cycle before
the first skipped lookup was on offer, because the look-ahead reaches a
skipped header only once it is within the places. The overflow run's drain
from a standing backlog fell just below its bound of 0.5: the route unit
started a lookup every second cycle throughout the window, but the requests
fell three behind the decisions, for a reason not found yet. Neither the
layout nor sign-off was run on the trial. Its later form, which was taken,
is in runs/skipped-2.rst.
