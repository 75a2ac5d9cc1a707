Link round trip and link throughput
===================================

The interface specification's Credit flow allows a link round trip of up
to 256 ns, but each VC has only ``R - 1`` credits, so the link rate of one
VC falls once the credit loop is longer than those credits cover. The
runs below find where, with the workload run's two link phases (all VCs, then VC 0
alone, prompt grants three cycles after each request), with the testbench's
``+round_trip_ns`` split between the link and the credit return as usual
and the packet lengths set by ``+link_shortest`` and ``+link_longest``
(default 2 and 8). Each figure is words per link cycle from
``FIGURE one_vc_link_words_per_cycle`` and ``FIGURE link_words_per_cycle``.

Runs, in the simulator, one thread each::

    +test=workload +round_trip_ns=T +link_shortest=A +link_longest=B
    the same built with -DBENCH_NUM_VCS=6 for six VCs

Eight VCs were run on release 1.4's RTL, six VCs on the same RTL with the
request window mended for six VCs (packets numbered modulo 64 with 48 as
the split between packets ahead of the next request and behind it).

Eight VCs (``R - 1`` = 31 credits):

=========== ========= ========= ========= ========= ========= ========= =========
lengths     20 ns     22 ns     26 ns     44 ns     48 ns     64 ns     256 ns
=========== ========= ========= ========= ========= ========= ========= =========
2 to 8      1.00/1.00 0.96/1.00 0.88/1.00 n/r       n/r       0.49/1.00 0.14/0.79
2 to 16     1.00/1.00 0.97/1.00 0.89/1.00 0.65/1.00 0.61/1.00 0.49/0.99 n/r
8           1.00/1.00 0.97/1.00 0.88/1.00 n/r       0.60/1.00 0.48/1.00 n/r
16          1.00/1.00 0.97/1.00 0.89/1.00 0.64/1.00 0.60/0.99 0.48/0.92 n/r
=========== ========= ========= ========= ========= ========= ========= =========

Six VCs (41 credits):

=========== ========= ========= ========= ========= ========= =========
lengths     30 ns     34 ns     42 ns     48 ns     64 ns     128 ns
=========== ========= ========= ========= ========= ========= =========
2 to 8      1.00/1.00 0.98/1.00 0.86/1.00 0.79/1.00 0.64/1.00 0.35/1.00
2 to 16     1.00/1.00 0.98/1.00 0.87/1.00 0.80/1.00 0.64/1.00 0.35/1.00
8           1.00/1.00 0.98/1.00 0.87/1.00 0.81/1.00 0.65/1.00 0.36/1.00
16          1.00/1.00 0.98/1.00 0.88/1.00 0.81/1.00 0.66/0.97 0.36/0.88
=========== ========= ========= ========= ========= ========= =========

Each cell is one VC / all VCs; n/r is not run. One VC keeps the full rate
up to 20 ns at eight VCs and 30 ns at six, whatever the lengths, and then
falls about in proportion to the round trip. Across VCs the full rate holds
up to 44 ns at eight VCs and 48 ns at six for the longest packets, and
further for shorter ones (80 ns at eight VCs for 2 to 12 words). The
across-VC figure of long packets beyond that point moves with the VC mix of
the run and is not monotonic (16 words at eight VCs: 0.90 at 56 ns, 0.99 at
80 ns).

The knees were run again on the RTL of commit 24121c0, with the request
window, decision order and look-ahead mends, and moved by no more than the
noise of the runs:

=========== ======================= ===========================================
VCs         one VC                  all VCs
=========== ======================= ===========================================
8           1.00 at 20 ns (2 to 8,  1.00 at 44 ns and 0.99 at 48 ns (16 words),
            16), 0.96 at 22 ns      1.00 at 64 ns and 0.81 at 256 ns (2 to 8)
6           1.00 at 30 ns (2 to 8,  1.00 at 64 ns (16 words)
            16), 0.98 at 34 ns
=========== ======================= ===========================================

These limits go into the interface specification's Throughput and the
integration notes' Link round trip rule. The run at 256 ns also reported
one mismatch from the workload run's own one-VC routing burst, which
assumes a short credit loop ("35 link cycles held for credits"); every
other run passed.

Seven VCs and longer packets at 256 ns
--------------------------------------

The same runs on the RTL of commit 0870018, built with
``-DBENCH_NUM_VCS=7`` for seven VCs (36 credits a VC), one thread each:

=========== ========= ========= ========= ========= =========
lengths     20 ns     22 ns     30 ns     44 ns     48 ns
=========== ========= ========= ========= ========= =========
2 to 8      1.00/1.00 1.00/1.00 0.91/1.00 0.72/1.00 0.68/1.00
16          1.00/1.00 1.00/1.00 0.93/1.00 0.75/1.00 0.71/1.00
=========== ========= ========= ========= ========= =========

Seven VCs keep the full rate up to the eight-VC limits, 20 ns on one VC
and 44 ns across VCs, with a little to spare on one VC.

Eight VCs with packets of two to twelve words:

=========== ========= ========= ========= =========
lengths     20 ns     44 ns     64 ns     256 ns
=========== ========= ========= ========= =========
2 to 12     1.00/1.00 0.64/1.00 0.49/1.00 0.14/0.72
2 to 8      n/r       n/r       n/r       0.14/0.81
=========== ========= ========= ========= =========

Across VCs at 256 ns the rate falls with longer packets, and the
interface specification gives both figures. The cause of the fall was not
traced. The two runs
at 256 ns again reported the one-VC routing burst's mismatch (34 and 35
link cycles held for credits), and the other thirteen runs passed.

Long windows at 256 ns
----------------------

The workload's link window of 3,000 link cycles is short for packets of up
to twelve words on 31 credits a VC: on the RTL of 810122b four draws
(``+seed`` 1 to 4) gave 0.70 to 0.72 at 1.111 ns and 0.68 to 0.74 at
1.0 ns. The same runs with the window set to 34,000 link cycles (about
40,000 core cycles at 900 MHz), in a copy of the testbench that differs in
that number alone, twelve draws at each period, packets of two to twelve
words, eight VCs:

========== ======== ======== ========
period     lowest   mean     highest
========== ======== ======== ========
1.111 ns   0.6982   0.7064   0.7182
1.0 ns     0.6965   0.7104   0.7178
========== ======== ======== ========

The interface specification gives 0.70 for these packets, which every draw
meets to two decimals. Each of the 24 runs again reported the one-VC
routing burst's mismatch (link cycles held for credits), which the runs
at 256 ns above show as well.
