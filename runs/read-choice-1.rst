read-choice-1: reads that a VC needs, under load
================================================

Tests driven through the ports found three faults in release 1.6. A VC
with no request waiting ranked last in the look-ahead's read choice, so
under load its routed eight-word packet waited thousands of cycles for
its tail entry to be read. A skipped header refused by the full lookup
pool was read again at each pop together with every other refused VC, and
the pool offered the lowest of its nearest slots, which busy VCs kept
refilling, so the header waited as long as the load lasted. A packet
granted in advance started a cycle late in two orders at eight VCs.

Fix
---

Commit 0870018 changes three units (plan, Pipeline and Look-ahead read
choice):

* Request control registers which VCs' candidates wait for their header
  or tail entry while fewer than three requests of the VC wait. The
  look-ahead serves those VCs in turn right after the urgent reads, and
  the peek for such a VC behind them. The peek starts on such a VC first
  and leaves a VC that no longer needs it.
* A VC whose skipped header is refused waits for its turn. Turns go round
  the waiting VCs one at a time, the last free slot of the pool is kept
  for the VC whose turn it is, and a turn lapses after 64 cycles. Slots as
  near to their VC's next request take turns at the pool's offer.
* The next granted VC gives its pick to the packet granted after it also
  when that packet is on the leaving VC. With no next grant seen, the
  leaving VC keeps its read in the cycle its tail entry returns while its
  own request waits.

Tests
-----

Each directed test runs at eight and six VCs with the RTL assertions on,
in ``allocator_latency`` (the sign-off bench) and in ``make
bench-six-vcs``:

======================== ===================================== ======================== ========================
test                     checks                                release 1.6 (deb73dc)    0870018
======================== ===================================== ======================== ========================
``unread_tail``          the routed eight-word packet is       fails at 8 and 6 VCs,    passes seeds 1 to 30 at
                         requested within 521 cycles of its    4,550 and 7,913 cycles   both counts, at most 102
                         turn, with length 8                   (seed 1, 8 VCs)          cycles
``skipped_under_load``   VC 0's three packets are requested    fails seeds 1 to 20 at 8 passes seeds 1 to 30 at
                         within 1,001 cycles of their turn     VCs by round 16; passes  both counts, 24 rounds,
                         while VCs 1 and up keep sending       at 6 VCs                 at most 172 cycles
``advance_after_pair``   S, granted in advance behind two      starts 2 cycles after    passes, both cases
                         packets of its VC and one of another, the tail, both cases,
                         starts after the tail                 8 and 6 VCs
``advance_new_requests`` S, the leaving VC's next packet,      the same                 passes, both cases
                         starts after the tail while two VCs
                         hold new requests
======================== ===================================== ======================== ========================

``make bench-advance-orders`` (``advance_orders``, 71 parts) enumerates
orders of the leaving packet F, the next granted S, the one after it T
and the packet G granted in advance behind them: S on F's VC or another,
T on F's, S's or a third VC, G on any of those or its own, F of 1 to 5
words, S and T of 1 to 3, G of 1 or 2, G's grant two and three cycles
before T's tail, with none, one or two other VCs holding a new request,
and the case in which the packet granted in advance is such a request.
Each case also checks that it reached its order.

=============== ======= ====== ========= ============ ========== ==============
RTL             period  VCs    cases     order        failed     need more VCs
                                         not reached
=============== ======= ====== ========= ============ ========== ==============
deb73dc (1.6)   1.111   8      30,800    1,020        1,682      0
deb73dc (1.6)   1.111   6      30,240    1,027        1,684      560
deb73dc (1.6)   1.0     8      30,800    1,577        2,086      0
deb73dc (1.6)   1.0     6      30,240    1,563        2,077      560
0870018         1.111   8      30,800    10           0          0
0870018         1.111   6      30,240    11           0          560
0870018         1.0     8      30,800    180          0          0
0870018         1.0     6      30,240    175          0          560
=============== ======= ====== ========= ============ ========== ==============

Every failure on release 1.6
is T or G starting two cycles after the tail before it, and both reported
orders are among them.

``make bench-assert`` (12 runs), ``make bench-six-vcs`` (23), ``make
bench-stress`` (201 seeds), ``make bench-peek`` (160 runs) and ``make
bench-peek-slice`` pass on 0870018. The workload's routing throughput in
the bench with assertions is 0.5340, as on release 1.6.

Unchecked
---------

* ``make bench-advance-orders`` fails, since orders that its script cannot
  reach count as failures: every such order has T's header two link cycles
  late, and most have F of one word. It runs outside ``make test`` and
  ``make checks``.
* The sweep takes the exact two- and three-cycle grant leads only for G.
* The protocol model has the pool turns and the offer's rotation (``make
  model``, six runs pass) but not the read choice, and at its sizes of one
  pool slot neither the slot kept for a turn nor the 64-cycle lapse changes
  what it can reach.
* A VC whose header is refused in the cycle of its own request keeps its
  wait flag while it reads on, so it later takes a turn it does not need and
  holds the last free slot until one of its header entries returns or the
  turn lapses. This costs pool slot time but no order or data; no test
  measures it.
