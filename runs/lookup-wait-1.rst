lookup-wait-1: a request in the cycle of a lookup refusal
=========================================================

Tests driven through the ports found that release 1.7 routed bursts of
single-word packets over a full route queue below the 0.5 of the interface
specification's Throughput section. With every credit held, 31 packets on
each of eight VCs sent one word per link cycle in a random order of VCs,
and grants one cycle after each request and freeing tail, one burst had
its 248 requests on the pins over 532 cycles (0.464). Bursts built the same
way fell to 0.458 at seven VCs and 0.475 at six.

Cause
-----

Request control refused VC 2's returning header entry, because the last
free slot of the lookup pool was kept for VC 0's turn, in the cycle in
which it chose VC 2's request. The look-ahead let that request resume VC 2
ahead of the pause, so VC 2 read on and its next headers entered the pool.
Request control let the refusal win in its update of ``lookup_wait``, so
VC 2's flag stayed set. VC 2 then got the next turn, which ends only when
one of its header entries returns or after 64 cycles, and none came. VC 6,
refused one cycle later, stayed paused for its turn until VC 2's turn
lapsed, although the pool had two or more free slots most of that time,
and its last seven requests left 39 cycles after the one before them.

Fix
---

Commit 810122b clears the wait on resume ahead of a refusal in the same
cycle, as the look-ahead's pause does. A new assertion in request control
reports a header taken by a VC's own reads while its wait is set. A probe
beside the RTL counted such takes: 39 in the overflow and
``skipped_under_load`` runs on release 1.7's rule, none after the fix in
those runs, ``peek_stress`` seeds 1 to 8, ``random`` seed 1 and
``advance_stress`` seed 92. The assertion fires in the overflow run on
release 1.7's rule.

Test
----

``burst_turns`` (commits 7c3bd48 and d8f7452) sends R - 1 single-word
packets on each VC from idle, one word per link cycle, in a fixed order of
VCs drawn from a generator value, with grants one cycle after each request
and freeing tail. Each order is sent 16 times, its first word at points
spread evenly over the core period, after a core reset. Each burst must be
requested within 2 x (count - 1) cycles, must have overfilled the route
queue and must not have waited for a credit. Random orders reached the
fault rarely on release 1.7 (9 of 2,048 bursts at eight VCs, and the
``skipped_routing`` bursts 1 of 2,304), so the four orders for each VC
count were found by a search over 600 random orders for each period. One
random order on each number of VCs from three up follows. The test runs
on its own, at the end of ``allocator_latency`` in the sign-off bench, and
in ``make bench-six-vcs``, with the RTL assertions on.

Bursts below 0.5 of the 64 sent from the fixed orders, and the lowest
rate:

================ ============== ============== ============== ==============
RTL              8 VCs, 1.111   8 VCs, 1.0     6 VCs, 1.111   6 VCs, 1.0
================ ============== ============== ============== ==============
release 1.7      9, 0.4652      7, 0.4732      7, 0.4588      15, 0.4631
810122b          0, 0.5000      0, 0.5000      0, 0.5000      0, 0.5000
================ ============== ============== ============== ==============

At seven VCs release 1.7 has 12 and 7 bursts below 0.5 (lowest 0.4544), and
810122b none. Each failure on release 1.7 shows a pause of 25 to 46 cycles
before the last requests of one VC.

Runs on 810122b with the RTL assertions on: ``make bench-assert`` (12 of
12), ``make bench-six-vcs`` (23 of 23 before the new test, 24 of 24 with
it), ``make bench-stress`` (201 seeds) and ``make bench-peek`` (160 runs)
pass. The sign-off bench on 25722d9 passes 16 of 16 items, and the
survivors of the mutant draw are 8, 19 and 103, as before.

Not covered: the orders reach the fault only while the block's timing is
as in release 1.7, so a later change of the RTL can move the failing
points. The rate check itself holds for every order.
