Directed runs for the second review
===================================

Each of the six cases of the second review (doc/design_review.rst) got a
directed bench run, written from the changed interface specification. The
runs were first made on the RTL as it stood at commit 767725d, where the
specification had changed and the RTL had not. That copy had no
``alloc_req_out_vc``, which was tied to ``alloc_req_vc`` for the purpose.
Every run failed there, as it had to, since each also checks the new reply
word (five flits) and the 256-cycle low time of ``credit_ready``:

.. code-block:: text

   credit_ready rose 25 cycles after it fell, not 256
   grant_control: third granted packet before a tail left

The failures that belong to each case:

============================== ==============================================================
run                            on the RTL of 767725d
============================== ==============================================================
``output_vc``                  every network hop on the wrong output VC, class and ``hops``,
                               the four turning packets of the square among them
``listed_config``              listed packets routed by their destination, lists not moved
``long_link`` (256 ns)         with two granted packets allowed, old words accepted right
                               after the 25-cycle rise ("unexpected word")
``overflow``                   output VC mismatches only, no progress-bound failure: the
                               fifteen-lookup limit was already in that RTL
``double_reset``               only the 256-cycle rule and the reply count: the kept slot held
``allocator_latency``          0.7692 words a cycle from a two-word backlog on one VC
============================== ==============================================================

The RTL was then changed on the route side (output VC, listed packets,
the hold of ``credit_ready``) and the buffer side (three requests a VC,
three granted packets, a look-ahead of twelve entries, the header changes on
the way out). Two faults were found by the runs on the way:

* A packet with ``hops`` 7, accepted for its terminal, went to a network port
  on VC 7 with its field wrapped to 0 after a ``SELF`` write behind it. The
  specification now discards a network hop at ``hops`` 7 and keeps such a
  packet on its terminal, and the RTL follows (commits a01023d, 8690dd8).
* Once, a third packet granted in consecutive cycles (VC 7, VC 1, VC 7) left
  one cycle after the cycle that the specification gives. A directed case of
  60 rounds over every order, one and two words and grant delays of one to
  three cycles (run ``allocator_latency``, commit f7ce80c) did not reproduce
  it on the RTL of 8690dd8.

Results at commit f7ce80c, sign-off bench (lock, design, bench):

========================= ===========================================================
run                       figure
========================= ===========================================================
``workload``              link 1.0, crossbar 1.0 words a cycle, 0.552 decisions a
                          cycle, grants three cycles after request and tail
``allocator_latency``     1.0 words a cycle from two-word packets on one VC (30
                          words) and across VCs (240 words)
``long_link``             ``credit_ready`` low 256 and 261 cycles, 320 old words
                          dropped, the last 255.1 ns after a fall
``overflow``              longest request wait 22 to 26 cycles, bound 137
``double_reset``          pass, every word and credit accounted for
========================= ===========================================================

The twelve runs also pass with the RTL assertions on (``make
bench-assert``) and on copies of the RTL built with ``NUM_VCS`` 6 and 7. The
bench is limited to twelve runs, so older runs were folded into others:
``invalid`` into ``config``, ``rx_reset`` and ``core_reset`` into
``resets``, ``single_word`` into ``overflow`` and ``one_vc`` into
``allocator_latency``. Random seeds 2 and 4 were dropped.

A later phase of the ``overflow`` run (commit b08874b) measures the stated
limit of one VC: 31 single-word packets on VC 1 at the full link rate under
held grants, then grants three cycles after each request. The 10 packets
requested only after the packet ahead had left, whose headers had skipped
the full route queue, left 13.00 cycles apart. A sign-off run of lock,
design, bench, coverage and mutants on that commit passed, with the same
coverage (99.3% of lines, 99.6% of branches) and the same four survivors.

One-VC throughput and the route queue of R - 1 headers
------------------------------------------------------

The specification now sets the link, crossbar and routing goals for traffic
on one VC as well (section Throughput), and the route queue holds ``R - 1``
headers, so one VC's headers never skip it. The bench was extended from the
specification before the RTL changed:

* The ``workload`` run ends with all traffic on VC 0. It prints
  ``one_vc_link_words_per_cycle`` (packets of two to eight words, grants three
  cycles after the request and after the tail that freed the place),
  ``one_vc_xbar_words_per_cycle`` (a backlog of two-word packets drained with
  the same grants) and ``one_vc_route_decisions_per_cycle``. For the last, a
  burst of ``R - 1`` single-word packets fills the region at the full link
  rate. Each request marks one decision, and the figure counts the requests
  from the first of the burst to the last. Grants come one cycle after each
  request, and the run fails if three requests of the VC ever wait, so the
  allocator never sets the rate. The main phase of mixed traffic is
  unchanged, and the run grows from 16,663 to about 19,600 cycles.
* The ``overflow`` run sends its bursts of single-word packets on every VC
  at once. At most one route starts every two cycles and the queue holds
  ``R - 1`` headers, so among the routed headers that reach the pins in a
  stretch of ``W`` cycles, at least their number less ``W / 2 + 2`` and less
  ``R - 1`` found the queue full. The run fails unless that count is at least
  one. With the larger queue the routing progress bound is now
  ``32 (R - 1) + 9`` cycles, 1001 at eight VCs, in place of 137.
* The one-VC drain of that run fails when the tails of its ``R - 1``
  single-word packets span more than ``2 (R - 2)`` cycles, 60 at eight VCs.
  The span starts at the first tail, so it leaves out the grant latency,
  and every packet of the burst was buffered long before the release, so no
  allowance is added at either end.

* One seed of the stress test of grants held in advance (``advance_stress``,
  seed 92) is now among the twelve runs, in the place of ``listed_config``,
  which follows ``output_vc`` in one run. Ten seeds of it run in ``make
  test`` and all 201 in ``make checks``.
* The ``allocator_latency`` run ends with a known-length case. On every VC a
  packet of nine to sixteen words arrives whole behind three waiting
  requests, so its request carries its length, which the scoreboard compares
  with the words that leave.

Each new check was seen to fail once. The skip count gave 0 with the link
idle 60% of the time in that phase, and the one-VC routing burst failed with
grants six cycles after each request ("up to 3 requests waiting").

Results
~~~~~~~

The bench was run in Verilator with the sign-off build on the RTL of commit
51aaba4 (a route queue of four headers), of commit 3692175 (routes taken
from the sideband write buffer) and of commit 4c495ab (the route queue of
``R - 1`` headers), and on 4c495ab with the per-VC routed candidates of
commit ad15ca5 merged in, which the design review of the route queue change
asked for. The stress counts are from ``make bench-stress``, except the
28 of 51aaba4, which is the README's (the ten seeds of the slice all fail
there).

===================================== ========= ========= ========= =========
figure or check                       51aaba4   3692175   4c495ab   with
                                                                    ad15ca5
===================================== ========= ========= ========= =========
``link_words_per_cycle``              1.0       1.0       1.0       1.0
``xbar_words_per_cycle``              1.0       1.0       1.0       1.0
``route_decisions_per_cycle``         0.552     0.5535    0.5655    0.551
``one_vc_link_words_per_cycle``       1.0       1.0       1.0       1.0
``one_vc_xbar_words_per_cycle``       1.0       1.0       1.0       1.0
``one_vc_route_decisions_per_cycle``  0.184     0.184     0.5       0.5
one-VC drain, tail span (bound 60)    176       186       86        50
headers that skipped, at least        166       171       187       169
longest wait for a request (1001)     101       109       379       230
stress seeds failing of 201           28        0         0         2
===================================== ========= ========= ========= =========

On 51aaba4 and 3692175 the one-VC routing burst still skips the queue of
four, and nine or ten packets of the one-VC drain leave 13.00 cycles apart.
On 4c495ab every header of the burst is routed from the queue at one
decision every two cycles (31 requests from cycle 19500 to 19560), but the
drain under held grants takes 2.87 cycles a packet and the ``overflow`` run
fails, also with the RTL assertions on (``make bench-assert``, 11 of 12).
This is the fault that the design review found, where each request after
the third comes from the look-ahead. With ad15ca5 merged in, the drain takes
1.67 cycles a packet, and all twelve runs pass in both simulators. That copy
starts a packet granted in advance two cycles late on stress seeds 135 and
237, so the two changes still have to be joined and run again.

The twelve runs on 4c495ab took 6.3 s together in the sign-off bench. The
longest were ``workload`` (1.3 s, 19,563 cycles), ``resets`` (0.7 s) and
``overflow`` (0.8 s).

Mutants
~~~~~~~

The sign-off draw left four survivors on 51aaba4. They were matched by place
on the newest RTL:

* Mutant 25 counts VC 5 as having a request waiting in the look-ahead's read
choice. We ran the twelve runs with ``+trace`` on the RTL and on a copy with
the mutation made by hand, and compared the first difference at the ports.
Three runs (``deroute``, ``output_vc``, ``double_reset``) do not differ. In
six the first difference is a single-word packet whose grant reached the
pins in the cycle of the tail ahead of it, or while no packet was leaving,
and which started three cycles after its grant instead of two. For example,
in ``advance_stress`` seed 92 the packet of VC 3 granted in cycle 741, the
cycle of the VC 5 tail ahead of it, left in cycle 744 instead of 743. In the
other three (``resets``, ``random`` seed 3, ``overflow``) a request of VC 5
left earlier, in two of them ahead of a request of another VC.

The scoreboard holds a packet to the cycle after the tail only when its
grant was on the pins two cycles or more before that tail. The
specification (section Grants) now says so and leaves the delay after a
later grant unspecified, and section Requests now says that the order of
requests between VCs is free. Stress seeds 201 to 252 on the copy with the
mutation all pass. This is evidence, not a proof, that the mutant changes
only what these rules leave free, so it stays a survivor.

The same traffic with the long packet on every VC in turn, two rounds
each, fails on the RTL. In the second round on VC 5, five single-word
packets granted in advance (VCs 4, 7, 1, 3 and 2, the first granted in
cycle 14914) each started two cycles after the tail ahead of them. That
variant is not among the twelve runs and the fault is open.

=========================== ==================================================
check                       result
=========================== ==================================================
bench                       12 of 12 runs pass, 9.5 s of simulation
                            (``overflow`` 1.2 s)
coverage                    99.777% of lines, 99.592% of branches
mutants                     27 of 30 and 19 of 20 caught, survivors 3, 19, 25
                            and 102
=========================== ==================================================
