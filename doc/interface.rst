Interface of the input port
===========================

``iport`` is one input port of a 64-port HyperX switch. It receives packets
from one link on ``rx_clk``, routes each packet with dimension-adaptive
routing, buffers its words in ``NUM_VCS`` virtual channels and sends them to
the crossbar on ``clk`` when the central allocator grants. This document gives
everything that is seen at the ports and in the configuration registers. A
testbench written from it needs nothing else.

Conventions
-----------

* Every functional port is sampled or driven on the rising edge of its clock.
  Cycle ``n`` of a port is the clock period that ends with edge ``n``.
* A valid signal qualifies the fields of its group. While a valid output is
  low, the outputs that it qualifies (``credit_vc``, the other
  ``alloc_req_`` outputs, ``alloc_end_vc``, the other ``xbar_`` outputs) are
  0.
* ``NUM_VCS`` is a parameter of 6, 7 or 8 (delivered value: 8). VC ``v`` is
  in VC class ``v mod 4``.
* The region size is ``R = floor(256 / NUM_VCS)`` words (32, 36 or 42). The
  upstream gets ``R - 1`` credits for each VC. The last slot is kept back to
  close a packet that a link reset cuts off.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
port            dir   width  meaning
=============== ===== ====== ===========================================================
``clk``         in    1      core clock, 900 MHz
``rx_clk``      in    1      link receive clock, 781.25 MHz, asynchronous to ``clk``
``rst_n``       in    1      core reset, active low, asynchronous assertion
``rx_rst_n``    in    1      receive reset, active low, asynchronous assertion
``scan_en``     in    1      scan shift enable; 0 in functional operation
``test_mode``   in    1      test mode; 0 in functional operation
``scan_in``     in    8      scan chain inputs
``scan_out``    out   8      scan chain outputs; meaningless in functional operation
=============== ===== ====== ===========================================================

Link ingress (west, ``rx_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
port            dir   width  meaning
=============== ===== ====== ===========================================================
``link_valid``  in    1      a word is present
``link_data``   in    256    eight 32-bit flits; flit ``i`` is bits ``32i+31:32i``
``link_count``  in    4      number of valid flits, 1 to 8, flits 0 up
``link_tail``   in    1      the word ends its packet
``link_vc``     in    3      virtual channel
=============== ===== ====== ===========================================================

The block does not interpret ``link_count`` or the flits beyond the header
flit, and carries them to the crossbar unchanged.

A word sampled on the ``link_`` pins leaves the synchronizer at most one
receive cycle and four core cycles after its sampling edge (5.72 ns at
900 MHz, 5.28 ns at 1.0 GHz), and is written into the buffer at the fourth
core edge after that (10.17 ns and 9.28 ns). The rules below that count from
a header's leaving the synchronizer, or that depend on whether a word is
buffered, count from these two times. A receive reset keeps every word
sampled more than one receive cycle and four core cycles before ``rx_rst_n``
is asserted.

Credit return (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
``credit_ready`` out   1      link-ready level
``credit_valid`` out   1      one credit is returned for ``credit_vc``
``credit_vc``    out   3      VC of the credit
================ ===== ====== ===========================================================

Switch credit bus (north, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ====== ===========================================================
port             dir   width  meaning
================ ===== ====== ===========================================================
``cbus_valid``   in    2      slot ``s`` carries an update
``cbus_port``    in    12     slot ``s``: output port, bits ``6s+5:6s``
``cbus_level``   in    32     slot ``s``: four 4-bit levels, class ``c`` in bits ``16s+4c+3:16s+4c``
================ ===== ====== ===========================================================

Allocator (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ======================================================
port                  dir   width  meaning
===================== ===== ====== ======================================================
``alloc_req_valid``   out   1      a request for the next unrequested routed packet of a VC
``alloc_req_vc``      out   3      VC of the packet
``alloc_req_port``    out   6      output port from the route result
``alloc_req_class``   out   2      class of ``alloc_req_out_vc``
``alloc_req_out_vc``  out   3      VC of the packet on the next link (see Output VC)
``alloc_req_length``  out   6      packet length in words, or 0 if the tail is not buffered yet
``alloc_end_valid``   out   1      end notice for the oldest request of ``alloc_end_vc`` sent with length 0
``alloc_end_vc``      out   3      VC of the end notice
``alloc_grant_valid`` in    1      grant of the oldest ungranted request of ``alloc_grant_vc``
``alloc_grant_vc``    in    3      VC of the grant
``alloc_in_reset``    out   1      the port's core logic is in reset
===================== ===== ====== ======================================================

Crossbar (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ===========================================================
port            dir   width  meaning
=============== ===== ====== ===========================================================
``xbar_valid``  out   1      a word leaves
``xbar_data``   out   256    the word, header flit updated as below
``xbar_count``  out   4      valid flits, as received (0 for a closing word)
``xbar_tail``   out   1      the word ends its packet
``xbar_vc``     out   3      VC of the word on the next link (see Output VC)
=============== ===== ====== ===========================================================

Every east output leaves a register, and every east input is registered
before use. Scan ports and every port in shift mode take 30% of the period
of their clock as input and output delay.

Packet format
-------------

A packet is one or more words on one VC, the last with ``link_tail`` set.
Words of different VCs may interleave on the link. The first word of a packet
on a VC is its header word, and flit 0 of that word is the header flit:

========= ============= ==========================================================
bits      field         meaning
========= ============= ==========================================================
3:0       ``dest0``     destination coordinate in dimension 0
7:4       ``dest1``     destination coordinate in dimension 1
11:8      ``dest2``     destination coordinate in dimension 2
16:12     ``terminal``  terminal at the destination switch, 0 to 18
19:17     ``deroute``   bit ``17+d`` is set once the packet has derouted in dimension ``d``
23:20     ``partition`` traffic partition, selects the route table entry
25:24     ``type``      0 data, 1 configuration request, 2 configuration reply, 3 data
28:26     ``hops``      network hops the packet has taken, 0 when a terminal sends it
31:29     ``user``      carried unchanged
========= ============= ==========================================================

Invalid packets
~~~~~~~~~~~~~~~

* A packet whose header has a terminal code of 19 to 31 is discarded with all
  its words. One credit is returned for each discarded word.
* A word on a VC at or above ``NUM_VCS`` is discarded. No credit is returned,
  since the upstream never held one for that VC.
* A packet that would leave this switch on a network port (0 to 44) with a
  ``hops`` field of ``NUM_VCS`` or more, or of 7 (the field could not rise),
  is discarded with all its words, and one credit is returned for each. A data packet leaves on a network port when
  one of its coordinates differs from ``SELF``, and a listed packet (see
  Configuration) when the first entry of its list is below 45.
* A single-word packet of type 1 or 2 whose list length (flit 4, bits 2:0) is
  5 to 7 is discarded, and one credit is returned.
* The error counter (register ``ERRORS``) counts each discarded header word.
  Words discarded while ``credit_ready`` is 0 are not counted.

Routing
-------

Output ports
~~~~~~~~~~~~

=============== ============================================================
port number     output
=============== ============================================================
``15d + k - 1`` network port of dimension ``d`` (0 to 2) at offset ``k`` (1 to 15)
``45 + t``      terminal ``t`` (0 to 18)
=============== ============================================================

Offset ``k`` in dimension ``d`` leads to the switch whose coordinate ``d`` is
``(self_d + k) mod 16``. ``self_d`` is field ``d`` of register ``SELF``.

Congestion state
~~~~~~~~~~~~~~~~

For each output port ``p`` (0 to 63) and VC class ``c`` the block keeps:

* ``level[p][c]``, 4 bits, the last level that the credit bus gave. Reset: 0.
* ``reserved[p][c]``, 4 bits, packets routed to ``(p, c)`` whose grant has not
  yet arrived. It saturates at 15 on the way up and at 0 on the way down.
  Reset: 0.
* ``cost[p][c] = min(level[p][c] + reserved[p][c], 31)``.

A credit-bus slot with ``cbus_valid[s]`` set writes the four levels of port
``cbus_port[s]``. When both slots name one port in one cycle, slot 1 wins. An
update on the pins in cycle ``n`` is used by every decision whose first stage
is in cycle ``n + 2`` or later. A bus update never changes ``reserved``.

Hop choice
~~~~~~~~~~

A decision is made for each header routed by its destination. For a network
port ``c`` is ``hops mod 4``, the class of its output VC (see Output VC).
Dimension ``d`` is unaligned when ``dest_d != self_d``. For an unaligned
dimension:

* The minimal offset is ``m = (dest_d - self_d) mod 16`` and its cost is
  ``cost[15d + m - 1][c]``.
* Deroutes are allowed when ``CONTROL.adaptive`` is 1, header bit ``17+d`` is
  clear, and the minimal cost is at least the entry's deroute limit. The entry
  is word ``{partition, dest_d}`` of route table ``d``.
* Each offset ``k`` other than ``m`` whose bit ``k-1`` is set in the entry's
  candidate mask is a deroute candidate with cost
  ``cost[15d + k - 1][c] + DEROUTE_BIAS``.
* The dimension's best candidate has the lowest cost. The minimal offset wins
  a tie, then the lowest ``k``.

The decision takes the best candidate of the unaligned dimension with the
lowest cost, the lowest ``d`` on a tie. With all dimensions aligned it takes
terminal port ``45 + terminal``. While ``CONTROL.adaptive`` is 0 the route
tables are not read for decisions and their contents do not matter.
A listed packet takes the first port of its list without a decision.

Every routed header reserves its port and the class of its output VC:
``reserved[p][c]`` rises by one. The grant of that packet's request lowers
it by one: a grant on the pins in cycle ``n`` lowers it for every decision
whose first stage is in cycle ``n + 3`` or later. A decision sees the
reservation of the decision before it. At most one route (decision or
listed) starts every two cycles.

A header skips the route queue when it finds the queue full, and also when
an older header of its VC skipped it and has no route yet (see Throughput).
A skipped header waits for its lookup until fewer than four older packets of
its VC are unrequested and no older header of its VC is in the queue, so the
headers of a VC are decided in arrival order. Of the headers waiting in the
queue or for such a lookup, the one with the fewest unrequested packets of
its VC ahead of it goes first. Neither kind waits behind more than fifteen
lookups of the other, except that a skipped header waits for every queued
header of its own VC. Among headers with as many packets ahead, the order is
free. A skipped header is decided with ``SELF`` as it was at its arrival
(see Ordering of configuration against traffic).

Output VC
~~~~~~~~~

Each network hop moves a packet one VC up, so the VCs that a packet holds
rise along its path and no cycle of buffers can wait on itself. A route by
destination has at most two hops in each dimension, six in all, and a
``NUM_VCS`` of 6 or more covers them.

* A packet that leaves on a network port goes out on VC ``hops``, the value
  of the field on arrival, and its ``hops`` field rises by one.
* A packet that leaves on a terminal port keeps its VC and its ``hops``.
* The requests and ``xbar_vc`` carry this output VC, and the VC class of a
  packet (for its cost, its reservation and ``alloc_req_class``) is the
  class of its output VC.

When a packet leaves, bit ``17+d`` of its header flit is set if its decision
took a deroute in dimension ``d``, its ``hops`` field changes as above, and
the list of a listed packet moves up one entry. No other flit or field
changes.

Configuration
-------------

Configuration packets are single words of type 1 (request) or 2 (reply) that
also carry ``link_tail``. Each has a list of output ports in flit 4, so that
a terminal can reach every port of every switch and get its reply back
before any route table or ``SELF`` register is written. A packet of type 1
or 2 with more than one word is a data packet, and its flit 4 is not read.

====== ======================================================================
bits   list field (flit 4)
====== ======================================================================
2:0    length ``n``, 0 to 4
8:3    entry 0, the output port at this switch
14:9   entry 1
20:15  entry 2
26:21  entry 3
31:27  carried unchanged
====== ======================================================================

* A configuration packet with a length of 1 to 4 is a listed packet. It is
  sent to the port of entry 0, with no table lookup and no decision, and
  leaves with its list moved up one: entry ``e`` takes entry ``e + 1``, entry
  3 becomes 0 and the length falls by one. Its output VC and ``hops`` follow
  Output VC.
* A request with a length of 0 is consumed by the port that receives it.
* A reply with a length of 0 is routed by its destination like a data
  packet.

A terminal reaches a network port of a remote switch by listing the outputs
to the neighbour switch that drives that port (up to three) and then the
output into the port, four entries at most. A terminal port is configured by
its own terminal with an empty list.

============== ================================================================
flit           request content
============== ================================================================
1              bit 0: write; bits 5:4: target (0 to 2 route table of dimension ``d``, 3 register); bits 15:8: address
2              write data
3              reply header flit
4              list to the port
5              list for the reply
============== ================================================================

The reply is one word that takes the request's place in its VC, so it needs no
credit of its own. It then leaves like any packet, by its list or, with an
empty list, by its destination:

======= ===========================================================================
flit    reply content
======= ===========================================================================
0       request flit 3 with bits 25:24 set to 2 and bits 28:26 set to the request's ``hops``
1       request flit 1
2       read: the entry or register before any effect of this request (0 for no such register); write: the write data
3       status: 0 done, 1 no such register (no effect)
4       request flit 5
5 to 7  0
======= ===========================================================================

The reply has ``count`` 5 and ``tail`` 1, on the request's VC. It continues
the request's hop count, so the VCs stay in rising order over the request and
its reply, which together take at most ``NUM_VCS`` network hops. The longest
request takes four and the longest reply three, which fits a ``NUM_VCS`` of 7
or 8. At 6 a port four hops away is configured from a terminal nearer to it.

A listed packet is checked like a data packet. A request that is consumed is
checked only on its reply: one whose reply would be an invalid packet, by
the rules of Invalid packets applied at this switch, is discarded and
counted in ``ERRORS``, and has no other effect.

Registers
~~~~~~~~~

======= ================ ======= ======= ==============================================
address name             bits    reset   meaning
======= ================ ======= ======= ==============================================
0       ``SELF``         11:0    0       this switch's coordinates, ``self_d`` in bits ``4d+3:4d``
1       ``DEROUTE_BIAS`` 3:0     4       added to the cost of every deroute candidate
2       ``CONTROL``      0       0       ``adaptive``: allow deroutes
3       ``ERRORS``       15:0    0       discarded header words, saturating; a write clears it
4       ``PORT_INFO``    13:0    const   bits 3:0 ``NUM_VCS``, bits 13:8 ``R``; writes have no effect
======= ================ ======= ======= ==============================================

Unused bits read as 0. Any other address returns status 1. A route table
entry holds the candidate mask in bits 14:0 and the deroute limit in bits
18:15. Bits 31:19 are stored and read back. Table contents are undefined after
power-up and are not changed by a reset.

Ordering of configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A header that arrives on the link after a configuration request is routed
  with the new table entry and register values.
* A header that arrived before the request but has not been decided yet may
  see the old or the new value. The order is free.
* A header that was accepted with a ``hops`` field that leaves no VC for a
  network hop, because all its coordinates matched ``SELF``, goes to its
  terminal port even if ``SELF`` changes before its decision.
* A header that skipped the route queue (see Hop choice) keeps the offset
  ``m_d = (dest_d - self_d) mod 16`` of each dimension from ``SELF`` at its
  arrival, and its decision uses these offsets. Its route table entry in
  dimension ``d`` is word ``{partition, (self_d + m_d) mod 16}`` with ``SELF``
  at its decision, which is its destination's entry unless ``SELF`` was
  written while it waited. With all offsets 0, or with a ``hops`` field that
  leaves no VC for a network hop, it goes to its terminal port.
* The reply to a request that writes ``SELF`` is checked by the rules of
  Invalid packets against ``SELF`` before the write, and is decided with the
  new value, whether it skipped the route queue or not.
* A configuration request sees the writes of every request before it on the
  link, to tables and registers alike. The reply to a table write is decided
  with the new entry.
* A register write takes effect in cycle 1 of its request, so the header
  behind the request on the link already sees it, and at once for every
  later configuration read.
* ``ERRORS`` counts every discarded header word that arrives after a write to
  it, and none that arrived before. A read of ``ERRORS`` counts every
  discarded header word that arrived before the request.

Credit flow
-----------

The upstream holds credits for each VC and sends a word on VC ``v`` only when
it holds a credit for ``v``, spending one per word.

* While ``credit_ready`` is 0 the upstream holds no credits, sends nothing and
  ignores ``credit_valid``. Words that arrive while it is 0 are discarded.
* ``credit_ready`` stays 0 for at least 284 core cycles (316 ns at 900 MHz,
  284 ns at 1.0 GHz) each time it falls, and link words are discarded until
  it rises.
* The link round trip, from a fall of ``credit_ready`` at this block's pin to
  the arrival on the ``link_`` pins of the last word that the upstream sent
  before it saw the fall, must not exceed 256 ns. That is 20 m of cable each
  way at 5 ns/m and 56 ns for the serializers and the upstream's reaction.
  The remaining 28 ns of the 284 cover the block's own input register, FIFO
  and synchronizer, so no word sent before a fall is accepted after the
  rise, in either grade.
* ``credit_valid`` is only asserted while ``credit_ready`` is 1.
* After ``credit_ready`` rises, the block returns one credit for each free
  slot of each region, less the kept slot, at one credit a cycle over all VCs.
  The order between VCs is free. After a core reset this is ``R - 1`` per VC.
* From then on the block keeps, for each VC, a balance of credits it owes:
  it starts at the free slots less one (closing words count as occupied, so
  it is -1 when a closing word took the kept slot), rises by one for every
  word that leaves on the crossbar and for every discarded word of a valid
  VC, and falls by one for every credit returned. A credit is returned only
  while the balance is positive. Seen from the link, the upstream's credits
  plus the words of the VC in the block never exceed ``R - 1``, except for
  a closing word in the kept slot.
* Credits owed are never lost. When several are owed in one cycle, they are
  returned in later cycles.

Allocation and the crossbar
---------------------------

Requests
~~~~~~~~

* A packet is requested once it is routed and is the oldest unrequested
  packet of its VC. At most three requests of a VC wait for a grant at one
  time.
* ``alloc_req_length`` gives the packet's length in words, or 0 when the
  length is not known yet. It is never 0 for a packet of up to eight words
  whose tail was written to the buffer before the request left.
* For a request sent with length 0 one end notice follows on that VC, in
  request order, at least three cycles before the cycle in which that
  packet's tail leaves on the crossbar.
* One request and one end notice can be sent in the same cycle. At most one
  request is sent a cycle, and when packets of several VCs can be requested,
  the order between VCs is free.
* Without contention a request leaves at most 9 core cycles after its header
  word leaves the synchronizer. Without contention means that the route queue is empty,
  no header that skipped the queue waits for its lookup or is being looked up, the VC has
  fewer than three requests waiting and no unrequested packet ahead.

Grants
~~~~~~

* The allocator grants the requests of one VC in request order. A grant
  applies to the oldest ungranted request of its VC.
* The allocator never grants a request that has not been sent, and keeps at
  most three granted packets of this port whose tail has not left. The port
  holds the second and third in advance. A grant may be on the pins in any
  cycle after its request was, and in any cycle after the tail that freed
  its place.
* The words of a granted packet leave in order on the crossbar. Packets never
  interleave: once a packet has left its first word, only its words leave
  until its tail. Granted packets leave in grant order.
* A packet whose words are all buffered leaves one word a cycle. A packet
  granted in advance leaves its first word in the cycle after
  the tail of the packet before it, once that word is buffered. A packet is
  granted in advance when its grant is on the pins at least two cycles
  before that tail leaves, because the grant is registered before use. The
  delay from a grant to the first word is not specified for a grant that
  comes later than that, nor for a packet granted while no packet is
  leaving.
* A packet may be granted before all its words have arrived. Its words then
  leave as they arrive, with gaps.

Throughput
~~~~~~~~~~

The figures hold for an allocator that, without contention, puts each grant
on the pins at most three cycles after its request and at most three cycles
after the tail that freed its place (two cycles of arbitration after the
request register, with the wires across the die).

* Link: one word per link cycle for packets of two words or more, on any mix
  of VCs or on one VC, while grants keep up and the credit round trip (from
  a credit on the ``credit_`` pins to the arrival on the ``link_`` pins of a
  word that it pays for) is at most 20 ns on one VC and 44 ns across VCs at
  seven or eight VCs, 30 ns and 48 ns at six. Beyond that the upstream waits
  for credits. At eight VCs one VC then carries 0.48 words per link cycle at
  a 64 ns round trip and 0.14 at 256 ns. All VCs together carry 0.81 at
  256 ns with packets of two to eight words and 0.70 with two to twelve.
* Crossbar: one word per core cycle from a standing backlog of packets of two
  words or more, in one VC or across VCs.
* Routing: one decision every two core cycles, so single-word packets at the
  full link rate drain at 0.5 packets per core cycle, on one VC or spread
  over several. The route queue holds ``R - 1`` headers, as many as one VC
  can buffer, so the headers of one VC alone never fill it. Headers of
  several VCs can fill it. A header that then finds it full skips it, and so
  does every later header of its VC until the skipped ones have their
  routes. Skipped headers are looked up from their sideband entries at the
  same rate. Each table access by a configuration request costs one
  decision.
* Routing rate of a burst: the number of its packets less one, divided by
  the core cycles from its first allocator request to its last. For a burst
  of single-word packets on any number of VCs, sent as fast as the link and
  the upstream's credits allow, it is 0.5, also when its headers overfill
  the route queue.

Resets
------

Each reset is asserted asynchronously and released in step with its own clock
inside the block. A reset lasts at least four cycles of both clocks. The other
clock keeps running.

* ``credit_ready`` is 0 from the first core edge after either reset is
  asserted, and the asynchronous FIFO is held empty while either is active.
  Link words are discarded from the start of either reset until
  ``credit_ready`` rises again.
* ``credit_ready`` rises when both domains are out of reset, every closing
  word is written, the receive side has seen the core side leave reset, and
  it has been 0 for 284 core cycles. The number of cycles from the release of
  a reset pin to the rise is not specified.
* No port accepts a transfer while the logic behind it is in reset. Every
  functional output other than ``credit_ready`` and ``alloc_in_reset`` is 0
  from the first core edge after ``rst_n`` is asserted until the reset ends.
  Asserted within a core cycle, either reset leaves the outputs as they were
  until that edge.

Receive reset alone (``rx_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Words still in the FIFO are lost. Words already buffered stay, and routing,
  requests, grants and the crossbar carry on.
* A VC whose packet is open (header buffered, tail not yet) is closed with an
  empty tail word: ``count`` 0, ``tail`` 1, all flits 0. It uses the kept
  slot if the region is full. The order of closing words between VCs is
  free. The upstream abandons its own partial packet.
* When ``credit_ready`` rises, the credits returned are the free slots less
  one, counting closing words as occupied. The VCs that get a closing word
  are those with a packet open in the cycle the core side sees the reset. A
  packet that is being discarded gets none.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The buffer, the route unit, the congestion state, the registers and the
  credit state are cleared. Route table contents stay.
* ``alloc_in_reset`` is 1 from the first clock edge of the reset until the
  first edge after it ends. The core reset ends inside the block at the
  second or third core edge after ``rst_n`` rises, and ``alloc_in_reset``
  falls at the next edge. While it is 1 the allocator drops this port's
  requests and grants and closes any packet that the port left open at the
  crossbar. Grants received while it is 1 are ignored.
* Credit-bus updates are used from the cycle that ends with the edge at which
  ``alloc_in_reset`` falls, and grants from the cycle after it.
* A table write whose request is still in the block when ``rst_n`` is
  asserted is made whole or not at all.
* After the reset, the first request is sent no earlier than the second cycle
  after ``alloc_in_reset`` falls.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed, so both resets
act directly. ``scan_en`` enables every clock gate and selects the scan
chains. The block has eight scan chains, split by clock domain.
