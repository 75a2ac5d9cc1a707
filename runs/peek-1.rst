peek-1: a packet behind a VC's full look-ahead
==============================================

Release 1.5 left one order of its fault 3 open. A packet that was four or
more past its VC's next request when its route came back, or when its tail
was written, had its route and length only in the sideband. The look-ahead
reads a VC's entries in order into sixteen entries, and older packets that
wait for their grants can hold all sixteen. Such a packet was then not
requested until an older one left, even with fewer than three requests of
its VC waiting. ``+test=full_lookahead`` showed it at eight and six VCs::

    MISMATCH cycle 1002: directed test request behind a held packet that fills the look-ahead on VC 3:
      B not requested in the 300 cycles after A's request in cycle 989, with A alone waiting

Mend
----

The look-ahead got a peek (plan, section Pipeline). On a VC whose sixteen
entries are full it reads on from the VC's pointer without keeping the
entries, and request control fills its places from them with the peek's own
scan position. It stops at a header beyond the places and at the last entry
written, serves one VC at a time and follows it until the VC's own reads
catch up. The write buffer keeps the write of an entry that the peek reads.

The first version started the peek only when the candidate lacked its route
or length, once the queue was full, and B came 13 cycles after A's request.
Starting it on any full VC, and letting it run on while the VC's own reads
resume behind it, brought B to one cycle after A's request.

Review
------

A review of the change with new tests (``peek_stress``, random traffic that
keeps one VC after another full while its requests wait, and
``peek_skipped``, skipped headers behind a full look-ahead) and random seeds
found two faults:

* The peek gave way only to urgent reads. While it ran, the leaving VC made
  none of its ordinary reads ahead, its queue fell to one entry a cycle, and
  the next packet granted in advance started a cycle late::

      MISMATCH cycle 9932: VC 4: packet granted in advance in cycle 9928 started 2 cycles after the tail before it

  in ``peek_stress`` seed 10 at eight VCs, seeds 8 and 14 at six, and
  ``random`` seeds 9 and 35 at six. The peek now also waits while the
  leaving VC or the next granted VC wants a read.
* The end of a run checked the upstream's credits two cycles after the last
  word left, before its credit came back, when a receive reset had left the
  credits uncertain (``peek_stress`` seed 39 with resets: "VC 5: upstream
  holds 30 credits after the drain, not R - 1 = 31"). That was the
  testbench's wait. It now also lets 40 cycles pass after the last crossbar
  word.

A trace of the second one showed VC 5's look-ahead, places and requests
empty at the end, and its last word granted and sent three cycles before
the check.

Results
-------

================================== ====================== ======================
run (RTL assertions on)            peek before review     with both mends
================================== ====================== ======================
``full_lookahead``, 8 and 6 VCs    B 1 cycle after A      B 1 cycle after A
``peek_stress`` 1 to 40, 8 and 6   7 of 160 fail          160 pass
VCs, with and without resets
``random`` 9 and 35 at 6 VCs       both fail              both pass
design.json runs, 8 VCs            12 pass                12 pass
``make bench-six-vcs``             16 pass                17 pass
stress slice, overflow on every VC pass                   pass
synthesized cells, 900 MHz         51,126                 50,866
================================== ====================== ======================

The second column's synthesized count includes the 284-cycle quiet count,
and its six-VC bench the test ``late_route``. ``make bench-peek`` runs the 160 ``peek_stress`` runs (make
checks), and ``make bench-peek-slice`` the eight runs that failed on the way
(make test). ``full_lookahead`` and ``late_route`` run inside
``allocator_latency``.

Not checked: the protocol models do not model the look-ahead's depth, so
the peek is outside them. A tail entry that the peek returns in the cycle
in which its packet is requested is not used for that request, which then
goes out with length 0 and an end notice; for a packet whose tail was
already written this needs a packet of sixteen words or more.
