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
