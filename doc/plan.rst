Input port plan
===============

``iport`` is one input port of a 64-port HyperX cluster switch: 45 network
ports (three dimensions of 16 switches) and 19 terminal ports. The same hard
block is placed 64 times. It takes packets from one link, routes each with
dimension-adaptive routing, buffers its words in ``NUM_VCS`` virtual channels
and sends them to the crossbar when the central allocator grants. It is built
on ASAP7 with M8 and M9 removed, so signals and the power grid share M2 to M7,
and it closes at 900 MHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface
document. This plan gives the pipeline, the units, the memories, clocking and
the floorplan. The block is one flat level.

Pipeline
--------

Data flows from west to east. Cycle numbers count core cycles from the cycle
in which a word leaves the synchronizer (cycle 0, the FIFO's output register).

===== ==================================================================================
cycle what happens
===== ==================================================================================
0     word in the FIFO output register; header checks; push into the route queue or
      overflow decision; configuration request decoded
1     route table addresses leave registers (configuration access first, lookups slip)
2     table data registered; configuration read data merged into the reply word
3     word written into its VC region (data memories), sideband written for body words
      and for headers that skipped a full route queue, with their decision fields
3, 4  hop choice: per-dimension best candidate, then the decision and the reservation
5     route result registered by the buffer, sideband written through the write buffer
6     request to the allocator
===== ==================================================================================

A decision starts every two cycles at most. The route queue holds ``R - 1``
headers in arrival order, where ``R = 256 / NUM_VCS`` is the size of a VC
region (31 headers at eight VCs, 41 at six). A region holds at most
``R - 1`` packets besides the kept slot, so the headers of one VC never fill
the queue, whatever the burst, and all traffic on one VC is routed at one
decision every two cycles. Only headers of several VCs together can fill it.

A header that finds the queue full skips it, and so does every later header
of its VC until each skipped header of that VC has its route, even once the
queue has room again. Only a core reset clears that state, since a receive
reset leaves buffered headers to be routed. A skipped header's sideband entry is written on
arrival with the 23 bits that its decision needs in place of the route
(table below), and the look-ahead, which reads every entry of its VC in
order, brings it back. Once such a header is among the four packets from its
VC's next request, the look-ahead keeps it like any entry and puts its fields
in the lookup pool, eight slots shared by all VCs. Until then it is read
again after each request of its VC, as every header further on is. If the
pool is full, the header waits for its VC's turn, unless a request of its
VC is chosen in the same cycle. That request lets the VC read on, as after
any request, so the VC does not wait, and a VC that reads on never holds a
turn. The VCs so refused take
turns, one at a time from the VC after the last turn, each as soon as a
slot is free, and the last free slot is kept for the VC whose turn it is.
The VC reads the header again and puts it into that slot. A turn lapses
after 64 cycles if the header has not come back, since its VC may have no
read in reach. Without turns every refused VC was read again at each pop,
and under load the headers of busy VCs took every slot that opened.

The route unit takes a lookup from the queue head or from the pool. Each
queued header carries its packet number (six bits, the VC's packets counted
from 0 in arrival order), so the route unit takes whichever is nearer to its
VC's next request, the queue head on a tie. Each pool slot keeps how many
packets separate it from its VC's next request, counted down at each
request of that VC, and the pool offers its nearest slot. Slots as near
take turns, because headers of busy VCs keep filling the lowest free slots
and a lowest-first offer would pass over a slot further up for good. Either
side waits
behind at most fifteen lookups of the other, or a stream of near headers of
other VCs could hold it for good. Within a VC every queued header is older
than every skipped one, and the route unit takes the offer only while the
queue holds no header of the offer's VC, so the packets of a VC are decided
in arrival order. Up to two skipped lookups are under way at once, and each
result carries its VC and packet number.

The request logic keeps routes for four packets a VC, the candidate (the
oldest unrequested packet) and the three after it, in four places indexed by
the low two bits of the packet number. The candidate's place empties when it
is requested, and the packet four later takes it. A place is filled by a route
result for its packet, whether from the queue or from the pool, or by a
routed header entry that the look-ahead reads. A place whose header the
look-ahead kept without a route (a skipped header in the pool, or a queued
header whose route has not come) waits for its result. A result for a packet
four or more past the next request is only written to the sideband, and is
taken from there when the look-ahead reads the header.

Packet numbers wrap at 64. A VC holds at most ``R - 1`` packets (41 at six
VCs), and at most six of them are requested and not yet gone, so a packet
lies up to ``R - 2`` past its VC's next request or up to six before it. The
request logic takes a distance of 48 or more as a packet before the next
request, one that is already requested, and its assertion fails on a route
result ``R - 1`` or more past the next request.

Four places are enough for one VC alone to request once every two cycles: a
skipped header is read when four packets separate it from the candidate,
and its lookup takes about seven cycles from that read to the result. Bursts
that overfill the queue are routed at 0.5 from the first request to the last,
on two, three and eight VCs and in random link order on three to eight VCs,
with grants one or three cycles late (bench run overflow). The lookup
nearest to a request goes first, and each VC's packets are decided in order,
so each request follows its own decision. A packet decided before an older
one of its VC would wait for it and then be requested right behind it. The
allocator grants such runs of requests after the other VCs' older ones, at
most 0.6 grants a cycle when it grants three cycles after a request or a
freed place, and at the end of a burst the last VC then has three requests
waiting when its last route comes. The look-ahead holds sixteen entries a VC,
the packet leaving, two granted, three requested and two more at two words
each, so a skipped header of a two-word packet is read, routed and granted
before its words are due. With twelve, a one-VC backlog of such packets
left at 0.94 words a cycle. Fourteen would do, but synthesized larger in the
whole design (runs/skipped-2.rst).

The decision fields of a skipped header fit beside the count, tail, header
and routed flags, where the 28 bits of a queued header would not. The
offsets from ``SELF`` at arrival take the place of the coordinates. A header
whose offsets are all zero, or whose ``hops`` field leaves no VC for a
network hop, goes to its terminal port, so its terminal field takes the place
of the partition and deroute bits, which it does not need. The route unit
reads table entry ``{partition, self_d + m_d}`` for such a header, which is
its destination's entry while ``SELF`` is unchanged. The reply to a request
that writes ``SELF`` takes its offsets from the new value, which a queued
reply also sees at its decision.

======= ======================= ==========================================================
bits    skipped header          routed header
======= ======================= ==========================================================
3:0     count                   count
4       tail                    tail
5       header (1)              header (1)
6       routed (0)              routed (1)
18:7    offsets ``m2 m1 m0``,   route port (12:7), dimension (14:13), output VC (17:15),
        or list entry 0 (12:7)  listed (18)
22:19   partition               0
25:23   deroute bits            0
28:26   ``hops``                0
29      listed                  0
31:30   0                       0
======= ======================= ==========================================================

With all offsets zero, bits 23:19 hold the terminal field instead of the
partition and the low deroute bit. A skipped header's route goes into its
place and from there with the request and the grant; it is never written to
the sideband, so the output stage never reads bits 18:7 of such an entry.

Against release 1.1 the change costs 1,186 registers (14,663 in all), 3,394
synthesized cells (49,931) and 3,713 placed cells (55,850, against the goal
of 56,000), with 8.2% more cell area and 1.3 mW more power at the workload
(run release-1.2, estimates on the memories' typical views). The places
hold 672 registers (8 VCs x 4 x 21 bits) and the pool 264 (8 x 33 bits).

A queued header's sideband entry is written with its route, through the
write buffer, which gives arrivals the write port. The write buffer holds
``R + 3`` entries: the queue, the decision in flight and the routes waiting
for the port. When the look-ahead reads an entry that is in the write
buffer, or is being written from it in that cycle, it takes the entry from
the buffer instead of the memory, with its route or without it. If it keeps
the entry, the buffer drops that write, and a dropped entry leaves the
buffer unwritten once its route has come: the look-ahead reads an entry
again only if it did not keep it (a header past the places), so the dropped
write is never needed, and no write can land in a slot after its word has
left. An entry that it does not keep stays in the buffer, to be written or
taken again. A packet granted in advance therefore starts in the cycle after
the tail before it even while arrivals hold the write port.

A route that comes back for a packet that is not its VC's next to request
(because an older packet of the VC is still unrequested, or three requests
already wait) waits in its place, or comes back from the sideband through
the look-ahead. The next packet's place becomes the candidate's in the edge
that sends the request, so it can go out in the next cycle.

A request carries its packet's length when the place knows it, and 0
otherwise. The place learns the length from a tail written while its packet
is among the four places, whether or not the place is filled yet, from the
look-ahead's read of the tail entry, or with the route result when the
packet is the newest closed one of its VC. A routed candidate is requested
once fewer than three requests of its VC wait and its length is known, its
tail is not written yet, or it starts at the head of its VC and fills the
look-ahead's sixteen entries by itself, which makes it longer than eight
words. Otherwise it waits for the look-ahead to read its tail.

A packet that was four or more past its VC's next request when its route
came back, or when its tail was written, has its route and length only in
the sideband, and the look-ahead reads a VC's entries in order into sixteen
entries. Older packets that wait for their grants can hold all sixteen, so
the look-ahead keeps a peek for that case. When a VC's sixteen entries are
full and entries are left to read, the peek reads on from the VC's pointer
without keeping what it reads. Its entries fill the places as the
look-ahead's would, with the peek's own scan position (packet number, inside
a packet, words counted), and it stops at a header beyond the places and at
the last entry written. It serves one VC at a time and follows it until the
VC's own reads catch up with it. It starts on a VC whose candidate waits for
entries first, and leaves a VC whose candidate no longer does for one that
does. It waits while its VC's skipped header waits for a turn in the pool.
A VC that it leaves with nothing more to read is passed over until it sends
a request, gets a word or has room again.
A header that the peek reads is read again later by the look-ahead, which
then finds its place filled or its packet requested and keeps only the
entry.

A table access by a configuration request takes the table port in its
cycle 1, and a lookup due in that cycle waits. A burst of table requests
therefore routes fewer than one header every two cycles, one decision slot
lost for each table access.

Look-ahead read choice
~~~~~~~~~~~~~~~~~~~~~~

The look-ahead has one sideband read a cycle. An entry read in cycle c
returns in c + 1 and is queued in c + 2, and a word leaves only once its
entry is queued. A packet that leaves one word a cycle from cycle s needs
its header entry read by s - 2 and each later entry one cycle later. If T is
the cycle in which a tail leaves, the packet granted in advance behind it
starts in T + 1 (interface specification, Grants), so its header entry is
due in T - 1 and its second entry in T. The granted packets need at most
one entry a cycle between them, in grant order, and the port reads them in
that order.

In normal operation the port serves, in this order:

* the leaving packet's VC, while it has fewer than three entries queued or
  returning,
* the next granted VC, then the VC of the packet granted after it, each
  while it has fewer than two,
* VCs whose next packet may be granted now and has no entry read,
* other VCs with a request waiting and fewer than two entries,
* VCs whose candidate waits for its header entry or its tail entry while
  fewer than three requests of the VC wait, in turn, and then the peek for
  such a VC,
* then the leaving VC and the next granted VC,
* the peek, on another VC whose sixteen entries are full (Pipeline),
* then VCs with requests waiting and the rest, each group in turn from the
  VC after the last read.

Request control registers which candidates wait for entries, so such a VC
may get a read or two after its entry has come. The reads above that group
are kept entries of packets about to leave, a few a VC beyond the words
that leave, so a routed packet gets its length, and a skipped header its
lookup, within a bound under any load. The reads below it, and the peek's,
wait until no such VC is left.

The leaving VC and the next granted VC step back once the entry of their
packet's tail is queued or returning, because the packet needs no more
entries, unless the packet granted after it is on the same VC. The returning entry only
selects between finished choices, to keep the memory output off the long
path.

The table gives the cases in which the leaving packet P, on VC A, has its
tail entry returning or queued. Q is the next granted packet and S the one
after it. P's tail leaves in T, and its entry returns in R, T - 1 at the
latest.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - case
     - the port serves
     - why the Grants rules hold
   * - R, Q on another VC
     - Q's VC while it has fewer than two entries, if Q has none yet or a
       VC that may be granted now has none, then S's VC and that VC.
       Otherwise A keeps its place at the head of the order and reads S's
       header when S is on A.
     - Q's header is due in T - 1, which is R at the earliest, and its
       second entry in T. A grant on the pins in R starts after a tail that
       leaves in R + 1 at the earliest.
   * - R + 1 to T, Q on another VC
     - Q's VC while Q has fewer than two entries and its tail entry is not
       queued, then S's VC while S has fewer than two
     - Q is read first, as its entries are due first.
   * - R + 1 to T, Q on another VC, S on A
     - A for S once A holds at most one entry, which is P's tail in T. The
       packet granted after next keeps its urgency on the leaving VC.
     - S's header is due one cycle before Q's tail, in T with a one-word
       Q. A longer Q takes the port in T, and S is then read as the next
       granted packet while Q leaves, by the cycle before Q's tail.
   * - Q's tail entry returning, S granted
     - S's VC, whether S is on A or on a third VC, while that VC has fewer
       than two entries queued or returning
     - S's header is due in the cycle before Q's tail, and Q needs no more
       entries.
   * - R, no next grant seen
     - A while it has a request waiting, since that grant is most likely
       its own and its header follows the returning tail. Otherwise a VC
       that may be granted now and has no entry read.
     - A grant on the pins in R is in advance of a tail in R + 2 and needs
       its header read in R, before the grant is registered.
   * - R + 1 to T, no next grant seen
     - A while it has a request waiting, since that grant is most likely
       its own, unless a VC that may be granted now has no entry read and
       A's own next packet needs no second entry
     - A grant on the pins in T - 1 is in advance and needs its header read
       in T - 1. A grant on the pins in T is late.
   * - a packet that may start from its prefetch register with its second
       entry unread
     - its VC, as Q from the cycle in which P's tail entry is queued if it
       was granted in advance. A late grant with no other held waits in read
       control (below).
     - Its second entry is due in T, and as Q it is served in R + 1 to T.

A packet granted while no other is held came too late to count as granted
in advance, and may start from its prefetch register as soon as its header
entry is queued. Which case applies is judged in the cycle in which read
control first sees the registered grant, so a grant on the pins in the
cycle of the tail before it counts as one with no other held. If its second word is buffered and its entry neither
queued nor returning, read control holds the packet for one cycle. The
look-ahead reads that entry in the same cycle, because the packet's VC is
then the leaving packet's VC and comes first, and the packet leaves one
word a cycle from the next cycle. The Grants section leaves the delay of a
late grant free, and a packet granted in advance is never held.

Units and their internal interfaces
-----------------------------------

Every internal reset is synchronous and active low, taken from the reset
synchronizers. Signals named below cross unit boundaries, and each is a
register output unless marked combinational.

Link ingress (``link_ingress``, ``async_fifo``, ``rx_clk`` and ``clk``)
  Link pins are registered in the receive domain and written into an
  eight-entry FIFO of 264-bit words with Gray-coded pointers. Each entry has
  its own clock gate. The read side pops whenever the FIFO is not empty and
  drives the cycle-0 word: ``fifo_valid``, ``fifo_data[255:0]``,
  ``fifo_count[3:0]``, ``fifo_tail``, ``fifo_vc[2:0]``.

Reset control (``reset_control``)
  Synchronizes both resets and makes the cross-domain copies: ``core_rst_n``
  (core logic), ``rx_reset_seen`` (clk domain: receive side in reset),
  ``rx_side_rst_n`` (receive domain: either reset), ``rx_side_ready``
  (clk domain: the receive side is out of reset and has seen the core side
  leave reset). ``test_mode`` bypasses the synchronizers.

Header decode and configuration (``header_decode``, ``config_regs``)
  Tracks the open packet of each VC code, checks the header, discards invalid
  packets and words that arrive while ``link_ready`` is 0, and carries the word
  through cycles 1 to 3. It owns ``link_ready`` and writes the closing words.

  * To the route unit, combinational in cycle 0: ``hdr_push``,
    ``hdr_flit[31:0]``, ``hdr_list[31:0]`` (flit 4 of a listed packet, 0
    otherwise), ``hdr_vc[2:0]``, ``hdr_sequence[5:0]`` (its packet number);
    ``cfg_valid``, ``cfg_write``, ``cfg_table[1:0]``, ``cfg_addr[7:0]``,
    ``cfg_wdata[31:0]``.
  * From the route unit: ``rq_full`` (a push in this cycle would not fit),
    ``cfg_rdata[31:0]`` (combinational, cycle 2 of the request),
    ``route_valid``, ``route_overflow``, ``route_vc[2:0]``, and from the
    buffer ``skipped_sequence[5:0]``, the packet number of a skipped
    header's result. A VC's headers skip the queue while its newest skipped
    header has no route.
  * Register values to the route unit: ``self_coord[11:0]``,
    ``deroute_bias[3:0]``, ``adaptive``.
  * To the buffer, in cycle 3: ``wr_valid``, ``wr_vc[2:0]``,
    ``wr_data[255:0]``, ``wr_count[3:0]``, ``wr_tail``, ``wr_header``,
    ``wr_queued`` (a header now in the route queue: its sideband entry comes
    with the route), ``wr_fields[22:0]`` (the decision fields of a header
    that skipped the queue, with its offsets taken from ``SELF`` in cycle 0),
    ``wr_closing``.
  * To the buffer: ``discard_valid``, ``discard_vc[2:0]`` (one credit owed),
    ``link_ready``.

Route unit (``route_unit``: ``route_queue``, ``route_lookup``, ``hop_choice``, ``congestion_tracker``)
  Registers the credit bus at the pins, keeps the congestion state, and makes
  one decision every two cycles.

  * To the buffer: ``route_valid``, ``route_overflow``, ``route_vc[2:0]``,
    ``route_port[5:0]``, ``route_dim[1:0]`` (3: no deroute),
    ``route_out_vc[2:0]`` (the output VC), ``route_listed`` (the list moves up
    on the way out). Queue results come in queue order, in cycle 5 of their
    header at the earliest.
  * From the buffer: ``overflow_valid``, ``overflow_vc[2:0]``,
    ``overflow_sequence[5:0]``, ``overflow_fields[28:0]`` (the decision
    fields of a skipped header, bit 28 set for offsets in place of
    coordinates), the pool's slot nearest to its VC's next request, and
    ``candidate_sequence`` (each VC's next packet to request). The offer is
    held until the route unit answers with ``overflow_taken`` (a register,
    high in the cycle after the lookup starts), and the buffer then offers
    the next one. Up to two such lookups are under way, and their results
    come back in the order they started;
    ``release_valid``, ``release_port[5:0]``, ``release_class[1:0]`` (class of
    the packet's output VC) at a grant.

VC buffer (``vc_buffer`` and its parts)
  Write pointers, the four data memories, the sideband memory with its
  write buffer, the per-VC look-ahead, the prefetch registers, the
  request and grant logic, the output multiplexer and registers, and credit
  return. It drives every ``alloc_`` and ``xbar_`` output and ``credit_valid``
  and ``credit_vc``.

  The sideband entry of a header holds its output VC (bits 17:15) and the
  listed flag (bit 18) beside the route. The look-ahead keeps sixteen
  entries a VC (Pipeline). A listed word is written with its list already moved
  up, so the output stage only masks bits behind the memory data, and the
  new ``hops`` comes from the stored output VC on a registered select.

Wrappers
  ``clock_gate`` (the kit's ICG with test enable), ``sync_bit`` (two-stage
  synchronizer), ``reset_sync``, ``data_mem`` (``sram2p_256x64``),
  ``sideband_mem`` (``sram2p_256x32``), ``route_table_mem``
  (``fakeram7_256x32``).

Memories
--------

================= =================== ====== ================================================
instance          macro               count  use
================= =================== ====== ================================================
data              ``sram2p_256x64``   4      bits ``64d+63:64d`` of each word in memory ``d``
sideband          ``sram2p_256x32``   1      count, tail, header and route of each word
route tables      ``fakeram7_256x32`` 3      candidate mask and deroute limit
================= =================== ====== ================================================

VC ``v`` owns words ``vR`` to ``vR + R - 1``. A read of the address being
written returns the old data. The two-port memories have a project view
(LEF, typical Liberty and model) generated by a script that follows the
conventions of the kit's memory abstracts: pins on M4 along one edge,
obstructions on M1 to M4, supply pins on M4, 218 ps clock to output, 50 ps
setup and hold. Figures that rest on these views are estimates.

Clocks and resets
-----------------

============ ========= ============================================================
clock        period    drives
============ ========= ============================================================
``clk``      1.111 ns  everything but the receive side, including the synchronizer of the FIFO write pointer
``rx_clk``   1.28 ns   link input registers, FIFO storage and write pointer, the read-pointer synchronizer
============ ========= ============================================================

The clocks are asynchronous. Every path from one to the other is either a
Gray-coded pointer into a two-stage synchronizer, a level into a two-stage
synchronizer, a reset into a reset synchronizer, or the FIFO storage read from
the core side. Each such path is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period with the hold check cut. The storage
read is safe because an entry is read only after its write pointer has passed
the two-stage synchronizer, which takes at least one full core period after
the entry was written.

Each reset pin enters a reset synchronizer in its own domain (asynchronous
assertion, synchronous release), and a second synchronizer carries it into the
other domain. All other registers reset synchronously, because the kit's scan
flop has no asynchronous reset. In ``test_mode`` the synchronizers pass the
pins straight through.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers. With 30 ps of
setup uncertainty, the time left inside the block is:

============== ============ ======== ===============================================
interface      clock        delay    inside the block
============== ============ ======== ===============================================
``link_``      ``rx_clk``   576 ps   674 ps from pin to the input register
``credit_``    ``clk``      444 ps   637 ps from register to pin
``cbus_``      ``clk``      500 ps   581 ps from pin to the input register
``alloc_``     ``clk``      722 ps   359 ps each way
``xbar_``      ``clk``      722 ps   359 ps from register to pin
============== ============ ======== ===============================================

The east interfaces leave about a third of the period inside the block, so
every east output leaves a register placed next to its pin, and every east
input lands in a register next to its pin. The allocator sits across the die,
so no east input is used in the cycle it arrives.

The memories have typical views only. Their timing carries a 10% derate on
setup and hold on top of the 5% on-chip variation of every other cell.

Network rules
-------------

Output VC
  Each network hop moves a packet one VC up, taken from the ``hops`` field
  of its header, which the terminal sends as 0 and every network hop raises
  by one. A VC buffer therefore waits only on buffers of higher VCs at the
  next switch, and no cycle of full buffers can form. Without this, four
  switches at the corners of a square with all traffic in one class hold
  each other's buffers for good, which a testbench of one port cannot show.
  A route by destination takes at most two hops a dimension, six in all,
  so VCs 0 to 5 serve every route. The route unit forms ``route_out_vc``
  beside the decision, the cost and the reservation use its class, and the
  output stage writes the new ``hops`` into the header.

Configuration path
  Only the port that receives a request can consume it, and the 45 network
  ports of a switch see only what other switches send them. A request
  therefore carries a list of up to four output ports, taken one a switch
  without the tables, and its reply carries its own list back. A network
  port of a remote switch is at most three hops from the terminal to the
  neighbour that drives it, plus the hop into it. The reply continues the
  request's hop count, so requests and replies stay in the VC order above,
  and the pair takes at most seven network hops.

Allocator loop
  With a standing backlog of two-word packets in one VC a request must be
  granted every two cycles. A request slot is free again two cycles after
  its grant reaches the pins (the grant register, then the new request
  register), so a grant three cycles after its request gives a loop of five
  cycles per slot, and three slots give 0.6 grants a cycle. Two slots would
  give 0.4, and 0.5 only with an allocator of one cycle. In the same way a
  grant that comes three cycles after the tail that freed its place reaches
  the output five cycles after that tail, which two packets of two words
  cover, so the port holds two grants in advance and the allocator keeps
  three granted packets. The look-ahead holds enough entries for the
  packets between the one leaving and the last one requested.

Link round trip
  After a fall of ``credit_ready`` the upstream goes on sending until it sees
  the fall, and its words arrive up to one round trip later. The block keeps
  ``credit_ready`` low and discards link words for 284 core cycles after
  each fall (316 ns at 900 MHz, 284 ns at 1.0 GHz), against a specified
  round trip of at most 256 ns and about 7 ns of its own input register,
  FIFO and synchronizer. A reset shorter than that still holds the link
  down for the whole time.

Kept slot across repeated resets
  The credit balance of a VC starts at the free slots less one, closing
  words counted as occupied, and a credit is returned only while it is
  positive. The words of a VC, the upstream's credits and the words in
  flight then add up to at most ``R - 1`` whenever the balance is 0 or more,
  so a closing word always finds a free slot. The balance is -1 only just
  after a rise whose closing word took the kept slot, and then the upstream
  holds no credit and cannot have opened a packet, so a second reset needs
  no closing word.

Model checking
--------------

The link credit protocol and the buffer pipeline were model-checked before
their control logic was written (``make model``). What the models check, their
sizes and what they leave out are in ``model/README.rst``. A third model,
``vc_order``, takes four switches around a square and checks the output VC
rule for deadlock. With every packet kept in its arrival VC it finds the
deadlock in 12 steps. The first two models changed the plan in four places:

* A closing word would have cost the upstream one credit for good, because it
  was counted as occupied at the rise and also returned nothing when it left.
  Credits now follow a signed balance per VC that starts at the free slots
  less one, so every word that leaves raises it and a closing word in the kept
  slot only brings it back to zero.
* Words still on the link when ``credit_ready`` fell could arrive after a
  short reset had ended, on top of a fresh set of credits. ``credit_ready``
  now stays low for a fixed time after each fall. The model has no time, so
  the length of that time is set by the link round trip (see Link round trip
  below).
* A header could be sent while its route was still waiting in the sideband
  write buffer behind arrivals, and the late write then landed in a freed
  slot. A word now leaves only after its sideband entry has been written and
  read, or taken from the write buffer with its write dropped, so no write
  can come after it (assertions in the buffer check this).
* The two-entry write buffer overflowed behind the four-entry route queue
  when seven VCs started packets in consecutive cycles and their second words
  followed at the link rate. The write buffer holds at least four entries.

For the route queue of ``R - 1`` headers the buffer model takes entries from
the write buffer, with or without their route, and drops a write when the
look-ahead keeps its entry; a dropped entry leaves the buffer only once its
route has come. Headers that skip the queue go through a lookup pool and
places as the Pipeline section describes, at the model's small sizes (one
pool slot, one or two places, a limit of one lookup of the other side). It
runs in four size sets: two VCs, one VC, two VCs with a one-entry queue that
headers do skip, and the same with two places and table requests that hold
the lookup port, which is what fills the pool. Copies with one rule taken
out fail: a dropped entry that leaves before its route pairs the next queue
result with the wrong header in 8 cycles, a write dropped for an entry that
was not kept is read again in 7 to 9, and with headers that skip only a full
queue a VC's packets are decided out of order. The model also shows that a
pool of one slot can leave a refused header waiting for another VC's
traffic; the design's pool has eight.

Floorplan
---------

The outline was frozen at the RTL freeze from 9,708.8 um2 of synthesized
cells and memories (``frozen_area`` in the flow settings) at 48% and an
aspect of 1.6:

* Core area 9,708.8 / 0.48 = 20,226.7 um2. Its width,
  sqrt(20,226.7 / 1.6) = 112.43 um, is rounded to 2,082 sites of 0.054 um
  (112.428 um), and its height, 1.6 x 112.428 = 179.885 um, to 666 rows of
  0.27 um (179.820 um). The core holds 20,216.8 um2, aspect 1.599, 48.02% at
  the freeze.
* The die adds eight rows (2.16 um) on every side, so that the supply pins
  and the port buffers stand clear of the core edge: 116.748 x 184.140 um,
  21,498 um2.
* The RTL of the second review filled 49.77% of the same core at the
  floorplan (route-2). The route queue of ``R - 1`` headers and the larger
  write buffer take it to 54.21% (``make floorplan``, commit c442b2e, run
  release-1.0).

Data flows from west to east. The link pins spread over the west edge flit
by flit, and the receive domain's registers and clock gates are held in a
strip along that edge (9.774 um wide, 2,410 cells and 703 um2 at a density
of 0.4). Header decode and the route unit fill the middle and the north,
with the route tables along the north edge, the buffer's memories stand in
one column near the east edge, and the output registers stand in the band
east of them.

The pins were placed from this data flow up to release 1.1. Since then the
switch is laid out around release 1.1's abstract, so the pins stage places
every pin where release 1.1 has it, from ``flow/iport_pins.def`` (written by
``flow/pin_start.tcl`` from that release's routed database, with the die,
the rows, the memories and every pin), and stops if a port, its direction,
the die or the core differs. Sign-off's ``frozen`` check holds the pins,
their order and the outline to the same file. The memories are in the file
because the check reads a netlist from its start and needs cells in it.

The four data memories (``sram2p_256x64``, 16.72 x 42.0 um) need
4 x 42.0 + 3 x 1.2 um of gaps + 2 x 2.0 um of halo = 175.6 um, which fits
the 179.82 um core height, so they stand in one column, centred, from
y = 6.48 to 178.08 um. Every one is mirrored so that its pins face east,
and memory ``d`` stands level with the ``xbar_data`` bits ``64d+63:64d``
that it holds. The column's west edge is at x = 83.862 um: the core's east
edge less the 14.0 um east band and one memory width. Memory corners sit on
a 2.16 um grid in y (eight rows and 45 M4 tracks), so that the memories' M4
pins land on tracks.

The three route tables (``fakeram7_256x32``, 8.36 x 42.0 um) stand in a row
by the north edge at y = 131.76 um. The 8.2 um between their tops and the
core top hold the credit bus registers at their pins, and the congestion
tracker and hop choice are placed east of the tables and below them. The
tables are mirrored, like every memory, so that their pins face east, and
start 8 um east of the receive strip (x = 19.926, 36.288 and 52.650 um).
The sideband memory (``sram2p_256x32``, 8.36 x 42.0 um, also mirrored)
faces the data column across an 8 um channel at x = 67.500 um, at the
column's south end (y = 6.48 um), beside the look-ahead and request logic
that read it. Its pins face the column as in release 1.0, so its address,
data and enable nets leave that channel on M5 to reach the logic west and
north of it, and global route ends without overflow (release-1.1). Every
memory has a 2.0 um halo, and 8.0 um are kept between a memory's pin edge
and its neighbour.

The memories draw three quarters of the block's power, so the route tables
and the sideband memory stand near the supply pins. In the middle of the
core, where they stood until grid-1, the static drop peaked (section Power
grid).

The east band (14.0 um) holds the prefetch, output and allocator registers.
The 340 registers of the east and north ports are placed next to their pins
after the first global placement and stay fixed.

===== ==== ===== ============= ============= ======================================
edge  pins layer usable length tracks        use
===== ==== ===== ============= ============= ======================================
west  272  M4    178.14 um     3,711         link, credit, ``rx_clk``, ``rx_rst_n``
east  295  M4    178.14 um     3,711         crossbar, allocator
north 46   M5    80.86 um      1,684         credit bus, west of the memory column
south 20   M5    110.75 um     2,307         ``clk``, ``rst_n``, scan, ``test_mode``
===== ==== ===== ============= ============= ======================================

Tracks are 0.048 um apart on both layers. Pins stand 3.0 um clear of the
corners and at least two tracks apart (0.096 um), so
the densest edge, the east, uses 295 x 0.096 = 28.3 um of its 178 um. The
pin counts are those of the abstract of ``make handoff`` at commit 9c10839.

Power grid
----------

* M1 and M2 carry the rails (0.018 um) along the rows.
* M4 straps of 0.312 um run along the rows over the standard cells, one
  VDD and one VSS every 4.32 um (16 rows), each centred on a rail of its own
  net. They stay out of the memories, their halos and pin channels, and the
  east band.
* M5 straps of 0.312 um, VDD and VSS 0.072 um apart, repeat every 2.7 um
  (50 sites). Over the memories the M5 straps are 0.216 um every 1.08 um and
  land on the memories' M4 supply stripes.
* M6 and M7 straps are 0.544 um wide, the widest entry of those layers'
  width tables, with VDD and VSS half a pitch apart.

The M6 and M7 pitch follows from the specification's 25% of the tracks. A
0.544 um strap, with the wide-metal spacing of 0.072 um and half a track
width (0.016 um) on each side, takes 0.72 um, or 11.25 tracks of 0.064 um.
Two straps (VDD and VSS) per pitch at 25% need a pitch of at least
2 x 0.72 / 0.25 = 5.76 um, which is the one used. Measured on the routed
layout, the grid takes 23.9% of the 2,877 M6 tracks and 23.5% of the 1,824
M7 tracks (signoff-3, release-1.0 and grid-1).

The supply enters at the strap ends, because no layer above M7 reaches the
block. Each strap that meets the die edge gets a pin 1.0 um deep: M7 on the
north and south edges, M6 on the east and west edges. The abstract has 100
VDD and 102 VSS pins (``make handoff``, commit 9c10839).

Static drop
~~~~~~~~~~~

The block's own static drop must stay within 2.5% of each rail (17.5 mV of
0.7 V at the typical corner). The other 0.5% of the specification's 3% is
left to the switch, from its supply to the block's pins (integration
notes, section Power).

A strap of width ``w`` every ``p`` on a layer of sheet resistance ``R``
gives one net ``R p / w``. With sign-off's sheet resistances:

=================== ===================== ========== ========== ==========
layer               straps of one net     direction  ohm/sq     one net
=================== ===================== ========== ========== ==========
M1 and M2 rails     0.018 um every 0.54   horizontal 1.27, 0.83 15.1
M4                  0.312 um every 4.32   horizontal 0.487      6.7
M5                  0.312 um every 2.7    vertical   0.463      4.0
M5 over memories    0.216 um every 1.08   vertical   0.463      2.3
M6                  0.544 um every 5.76   horizontal 0.38       4.0
M7                  0.544 um every 5.76   vertical   0.401      4.2
=================== ===================== ========== ========== ==========

Without M4 the grid of one net conducts at 3.2 ohm/sq in x over the cells
(M6 and the rails) and at only 4.0 over the memories, against 2.1 in y (M5
and M7). The supply enters on all four edges. Scaled by the square root of
each direction's sheet resistance, the 112 x 180 um core behaves like an
isotropic sheet of 200 x 260, so the paths to the east and west pins carry
as much current as those to the north and south, although the core is the
narrower way. The M4 straps bring the figure in x over the cells to
2.2 ohm/sq.

The memories decide the drop more than the grid does. They draw 47.0 of
the 62.4 mW of the workload (ir-0), three quarters of the current, from a
fifth of the core. In release 1.0 the drop was a dome over the route
tables, the sideband memory and the middle of the data column, with its
worst points on route table 2 (20.6 mV, VSS) and on the sideband memory
(20.5 mV, VDD). M4 cannot pass the memories, and the route tables and
their pin channels fill x = 18 to 69 um of their row, so the M4 straps and
the wider M5 straps over the memories gained only 9.6% on VDD and 7.5% on
VSS (ir-1). The route tables now stand by the north edge and the sideband
memory at the south end of the data column (section Floorplan), near the
supply pins and out of the dome.

The M4 width is the widest entry of M4's width table (0.024, 0.12, 0.216,
0.312, 0.408 um) that keeps the wide-metal spacing of 0.072 um to the M4
landing (0.024 um tall) of the other net's via stack on the next rail,
0.27 um away, since 0.27 - 0.012 - 0.156 = 0.102 um. A 0.408 um strap
would leave 0.054 um. The pitch of 4.32 um (16 rows) puts VDD nine rows
above VSS, an odd count, so that each strap lies on a rail of its own net.
A strap with its spacing and half a track on each side takes 0.312 +
2 x 0.072 + 2 x 0.012 = 0.48 um, or 10 tracks of 0.048 um, so the two
straps of a pitch take 20 of its 90 tracks (22%) where they run. They touch
20.5% of the M4 tracks and cover 11.5% of the M4 track length of the die.
At global route of release 1.0, M4 carried 31.9% of its derated capacity,
and the east band, where M4 is busiest with the memory and port wires,
keeps every track. With the straps the global route ended without overflow
at 31.2% on M4 (grid-1).

============================ ============== ============== =============== ===============
figure                       release 1.0    grid only      grid and        release 1.1
                                                           floorplan
============================ ============== ============== =============== ===============
drop on VDD                  2.93%, 20.5 mV 2.65%, 18.6 mV 2.16%, 15.1 mV  2.28%, 15.9 mV
drop on VSS                  2.94%, 20.6 mV 2.72%, 19.0 mV 2.08%, 14.6 mV  2.14%, 15.0 mV
worst point on VDD           sideband       sideband       route table 2   between route
                                                                           tables 1 and 2
worst point on VSS           route table 2  route table 2  data memory 1   between route
                                                                           tables 1 and 2
sign-off run                 ir-0           ir-1           ir-2            release-1.1
============================ ============== ============== =============== ===============

All four are sign-off's static drop at the typical corner with the
workload's activity and the supply pins as sources (grid-1 and
release-1.1). The last column adds the hold repair of release 1.1, whose
placement differs, and its worst point on both rails is a clock buffer at
(47.2, 141.2 um), between route tables 1 and 2. They are estimates, since
the memories' power comes from their typical-only views.
The release figures of 2.96% on VSS and 2.90% on VDD (release-1.0) came
from another run of the same layout. The flow's own estimate, at the slow
corner with default activity, is 2.93% on VDD and 3.02% on VSS after
placement and 3.29% and 3.21% on the routed layout (grid-1). It takes the
memories' Liberty power alone after placement and their assumed power
alone on the routed layout, where sign-off adds the two, but it gives the
logic the timer's default activity, some four times the workload's, so it
reads more drop than sign-off. It rated the floorplan change worse than the
grid alone, which sign-off did not. The limit is held at sign-off's typical
corner with the workload's activity, so logic power well above the
workload's would use up the margin.

Clock trees and scan
--------------------

``clk`` enters at the middle of the south edge and ``rx_clk`` at the middle
of the west edge. Each gets a buffered tree on M5 wires from a BUFx16f root,
with the tree builder's skew bound at 25 ps. The memories take their clock
one buffer level above the leaf nearest their clock pin, which gives them an
edge about one buffer stage early. That spares hold buffers on the memory
inputs, which need 55 ps of hold with the derate, and gives the read data
the time back.

The clock gates are the kit's ICG with test enable, 186 in all
(commit c442b2e):

* ``rx_clk``: one for each of the eight FIFO entries.
* ``clk``: 45 for the congestion tracker's groups, 70 for the sideband
  write buffer (two an entry), 31 for the route queue's slots and its head
  register, 16 for the routed packet that each VC keeps after its
  candidate, eight for the prefetch registers (one a VC), and eight for the
  decode, lookup and hop choice stages.

============================== ========= ========== ================================
figure                         ``clk``   ``rx_clk`` source
============================== ========= ========== ================================
mean arrival at registers, SS  224.2 ps  182.6 ps   release-1.1
mean arrival at registers, FF  134.3 ps  113.6 ps   release-1.1
skew at the port registers     48.7 ps   48.7 ps    release-1.1, worst of both clocks and corners
============================== ========= ========== ================================

Scan replaces every flop but the eight reset synchronizer flops, whose
asynchronous reset the kit's scan flop lacks. The eight chains never change
clock: six run on ``clk`` and two on ``rx_clk``, a split that the flow
settings fix because the constraints time each scan port against its
chain's clock.

============ ========== ======================
chains       clock      flops a chain
============ ========== ======================
0 to 5       ``clk``    1,846
6 and 7      ``rx_clk`` 1,196 and 1,197
============ ========== ======================

That is 13,469 scan flops (``make eco``, release-1.1). Shift runs at
100 MHz, so a load of the longest chain takes 18.5 us.

The chains are stitched twice. After the first global placement each
domain's flops are cut by x into strips and walked in bands of 10 um, so
that placement sees chains of short links. That order knows nothing of the
clock tree, and in release 1.0 the routed netlist held 7,472 hold buffers,
5,207 of them on a scan input. Neighbours on one leaf met shift hold with
20 ps to spare, but neighbours on different branches saw 20 ps or more of
skew with little common path to take back (4.6 ps of reconvergence credit
between the branches below ``clkbuf_2_0`` and ``clkbuf_2_1``).

Once the tree is built, the flops of each domain are therefore walked
through it depth first, from the clock port down. At every net the walk
takes next whichever branch or flop lies nearest to the last flop taken,
measured to the mean position of a branch's flops. Neighbours then share a
leaf wherever they can, and a link between two leaves stays under the
lowest buffer that drives both, whose path is common to launch and
capture. The walk is cut into the domain's chains, which differ in length by
one flop at most. Where a chain would end on a crossing receiver, the last
flop of that chain that receives none moves to its end, so the lengths stay
as cut and no flop leaves its chain. Hold repair follows the new chains.

Hold repair also takes the kit's delay cells (HB2xp67 to HB4xp67), which
the ban on weak cells otherwise keeps out. At FF an HB4xp67 gives about
38 ps for the area of a BUFx4, which gives 17 ps, so one cell stands where a
chain of buffers stood, at the memory inputs (55 ps of hold with the
derate) and the input ports above all. Every input budget lets data change
at the registers' mean clock arrival, so a register that an input feeds
misses hold at FF by the 8 ps of uncertainty, the 5% derates on both clock
paths (about 14 ps) and its own hold time. A delay cell drives weakly, so
one that would drive several loads with a memory among them, such as the
write data of the three route tables, is replaced by a buffer. Hold is
repaired after the tree on estimated wires and in the ECO stage on the
extracted ones, and not on the global routes, whose estimate added some
700 buffers that the extracted wires did not need. The routed netlist then
holds 1,065 hold buffers in 52,137 placed cells, where release 1.0 held
9,467 in 60,789 (``make check-hold-buffers``, release-1.1 and hold-1).
Of the 1,065, 108 end at a scan input, 593 at a flop's data input and 311
at a memory pin.

Clocking the input registers one stage early was tried as well. It saved
about 60 hold buffers, but hung those registers on nets above the leaves
with up to 55 loads, where the credit bus registers saw 95 ps of clock slew
at TT against the limit of 60 ps, so it was not kept.

Spare cells
-----------

The switch places this block 64 times, so once its masks are made a fix to
the block may change metal only. The base layers therefore hold spare cells,
placed by the flow's spares stage (``flow/spares.tcl``, database
``spares.odb``) after the first global placement, fixed from then on, and
named ``spare_cNN_TYPE_K`` (cluster, cell type, index). The settings' section
SPARE CELLS holds every number below.

Mix. A late fix in this RTL is most likely in control logic: a qualifier on
an enable, a compare, a mux of state, a registered flag. Synthesized, such a
cone is made of the netlist's own commonest cells (release 1.2's routed
netlist, commit b4e36f0: OAI22xp33 6,871, INVx1 3,327, NOR2xp33 3,043,
AND2x2 1,198, NOR2x1 1,166, BUFx3 1,090, BUFx2 1,067, AOI21xp33 929,
NAND2xp33 853; XNOR2 and XOR2 580 for compares) and of one register. Each
cluster therefore holds:

==================== ===== ==========================================================
cell                 count for
==================== ===== ==========================================================
INVx1                2     inversions, and the select of a mux
BUFx2                1     a long new net, and hold or slew repair in a change
NAND2xp33, NOR2xp33  1, 1  two-input logic of either polarity
AND2x2, OR2x2        1, 1  qualifiers on enables, a synchronous reset in front of D
XNOR2xp5             1     a bit of a compare
OAI22xp33            1     the netlist's commonest cell, the inverted 2:1 mux
AOI21xp33, OAI21xp33 1, 1  and-or terms
AO22x1               1     a 2:1 mux with an inverter on the select; the kit has no mux cell
SDFHx1 (LVT)         1     the design's register, without reset (the logic resets synchronously)
DFFASRHQNx1 (LVT)    1     a register with asynchronous reset, as in the reset synchronizers
ICGx1 (LVT)          1     a clock gate, for a fix that adds an enabled register group
TIELOx1, TIEHIx1     1, 1  the ties of the cluster's inputs
==================== ===== ==========================================================

That is 15 cells a cluster and two ties. A fix of two to five gates and a
register comes from one cluster, a larger one from the two or three nearest.

Count. 34 clusters of 17 cells, 578 cells in all, of which 510 can take
logic: 1.03% of release 1.2's 55,850 placed cells. The goal on placed cells
rises by the same 578 (sign-off configuration, goals).

Ties. The set and reset pins of the asynchronous register go to the
cluster's TIEHI, so that a register taken into use leaves reset by its own
pin; every other input, clock, scan and enable pins included, goes to its
TIELO (36 inputs). No output drives a net. The spare registers are therefore
on no scan chain and load no clock tree; the flow's constraint check allows
their tied clock pins, by the prefix, and nothing else unclocked. The spares
and their tie nets are do-not-touch, so that no repair sizes, buffers or
removes them.

Where. Clusters stay 3 um clear of every memory, out of the first 4 um of
each memory's pin channel, where the memory pins' wires fan out, and 2 um
clear of each of the 615 registers at a port, so that they move no port
register and lengthen no wire of the port budgets. The first 24 clusters are
spread over all 14,663 registers of the logic: each goes, farthest first, to
the free place nearest the register farthest from every cluster so far, and
then, ten rounds, to the place nearest the Manhattan centre of the registers
nearest to it. Ten more go the same way over the 7,394 registers of the units
where fixes are likeliest: the route unit, request control, the look-ahead,
the skipped-header lookup and header decode. The spares stage found the
farthest register of the logic 27.6 um from a cluster and the farthest of
those units 23.9 um. The logic still moves after that stage: the
legalizer and the repairs push registers by the die's south-west corner up
to 10 um further out, into the corner where no cluster may stand. On the
routed database of the release 1.3 flow the farthest register is 32.7 um
from a spare of each type and the farthest of the units 25.9 um. The bounds
that ``make check-spares`` holds on the routed database are therefore
35 um and 28 um.

A spare gate so far from the logic pays mostly for the wire's capacitance,
not its resistance: 35 um has about 1.1 kOhm and 6.1 fF by the flow's
signal wire figures (32 Ohm and 0.17 fF a um), and the wire's own RC is
some 3 ps. By the kit's slow-corner tables (20 ps input slew), going from
1 fF to 6.7 fF of load costs a NAND2xp33 109 ps (143 ps in all, 292 ps of
slew against the kit's 320 ps limit), the NOR2, AOI21, OAI21 and OAI22 of
the cluster about as much, an XNOR2xp5 50 ps, an INVx1 36 ps, an AO22x1
32 ps, and a BUFx2 or AND2x2 15 ps. A change's long net is therefore
driven by the cluster's AND2x2, OR2x2, AO22x1 or BUFx2, and an xp33 gate
stays next to its loads. The five xp33 types keep the commonest cells'
footprints; x1 drives for them wait for the next change of the base
layers (design review, section Review of the spare cells and the
metal-only change).

A cluster holds two cells that keep a bit (the SDFHx1, and the DFFASRHQNx1
with its set and reset tied off) and two that make a mux. A change of more
than two registers in one unit, such as a flag for each of the eight VCs,
takes four clusters or more, and in the request logic the fourth lies 30 to
39 um away, beyond the 28 um bound, with the delays above.

Change. ``make metal-eco`` maps a change file's gates and registers onto the
nearest free spares of their types and routes only the nets whose pins
change (section Metal-only change of the integration notes).

1.0 GHz speed grade
-------------------

The switch takes a second grade of this block, with ``clk`` at 1.0 GHz at
SS, in the same switch floorplan. The grade keeps the outline, the pins and
their order, the receive clock at the link rate and every port budget in
picoseconds, because the switch's wires and the allocator across the die do
not get faster. Its limits are those of the 900 MHz grade with a core period
of 1.0 ns, one period for the crossings and the memories' power scaled with
the clock: 4.45 mW for a data memory and 2.78 mW for the sideband memory and
for each route table.

The figures of this section come from the grade's trial and its record
run of release 1.4, on release 1.3's RTL. On release 1.7's RTL and flow the
grade's record run (release-1.7) reads +43.0 ps of setup, 398 SLVT cells
of 56,548 placed cells (0.70%), 68.2 mW and 2.42% of drop on VDD, and it
meets the goal of 56,578 placed cells.

Both grades build from one RTL, one flow and one frozen abstract. ``make
GRADE=1000mhz`` builds the grade into ``build-1000mhz/`` and signs it off
with ``signoff/iport_1000mhz.toml``. Its constraints read
``constraints/grade_1000mhz.sdc`` ahead of ``constraints/func.sdc``, which
derives the bounds that follow the period from it: crossings and resets
one period, the Gray pointers half a period and the scan ports 30%. The
flow differs only where SLVT cells need it, in ``flow/grade_1000mhz.tcl``:
setup repair may use them, and fill takes SLVT fillers beside them (SLVT
cells, below).

============== ============ ======== ============== ==============
interface      clock        delay    inside the     inside the
                                     block, 900 MHz block, 1.0 GHz
============== ============ ======== ============== ==============
``link_``      ``rx_clk``   576 ps   674 ps         674 ps
``credit_``    ``clk``      444 ps   637 ps         526 ps
``cbus_``      ``clk``      500 ps   581 ps         470 ps
``alloc_``     ``clk``      722 ps   359 ps         248 ps each way
``xbar_``      ``clk``      722 ps   359 ps         248 ps
============== ============ ======== ============== ==============

The east interfaces keep a quarter of the period inside the block. Their
registers stand next to their pins as in the 900 MHz grade, and no failing
endpoint of the 900 MHz layout timed at 1.0 ns is a port (grade-timing-1).

Times counted in core cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cycle bound of the specification (two cycles from a hop choice to
the reservation that the next choice sees, nine from a header to its
request, the throughputs) holds in core cycles and so in either grade. One
count stands for a time instead: ``credit_ready`` stays low after each fall
until words that the upstream sent before it saw the fall have arrived,
one link round trip of at most 256 ns and the block's own input register,
FIFO and synchronizer. Header decode counts 284 core cycles (``QUIET_LAST``
283 on a 9-bit counter), at least 284 ns in both grades and 316 ns at
900 MHz. A count of 256 cycles, 284 ns at 900 MHz, was only 256 ns at
1.0 GHz, and the bench's long link run at that grade's clocks accepted words
sent before a receive reset as new ones after ``credit_ready`` rose
(runs/quiet-count-1.rst).


Outline, pins and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is laid out in release 1.1's abstract, like the 900 MHz grade:
core 112.428 x 179.820 um in a die of 116.748 x 184.140 um (21,498 um2),
each pin where ``flow/iport_pins.def`` has it. The pins stage stops on any
difference, and sign-off's ``frozen`` check in the grade's configuration
holds the pins, their order and the outline to the same file. Memories,
bands, grid and clock entry points are those of sections Floorplan, Power
grid and Clock trees and scan.

The spare cells are those of section Spare cells: 34 clusters of 17 cells,
578 in all, placed by the same stage. The flow names their masters (RVT
gates, LVT registers and clock gate) and makes them do-not-touch, so the
SLVT swap passes them over. ``make check-spares`` holds the grade to the
same bounds of 35 um and 28 um.

Failing paths at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

Run grade-timing-1 timed release 1.3's routed netlist with the flow's own
SPEF at SS in ``func`` with the grade's constraints: WNS -85.6 ps, TNS
-32.2 ns, 1,232 failing endpoints. The same timing at 1.111 ns reads
+25.0 ps where sign-off reads +48.1 ps, so sign-off would likely read these
paths some 20 ps kinder. Paths into the memories rest on their typical-only
views and are estimates. We sorted the failing endpoints into classes by
cause, from the 40 worst paths that the run lists and the RTL of the units.
A unit's count can hold more than one class.

========================== ======================= ======= ========= =======
unit                       module                  failing worst     classes
========================== ======================= ======= ========= =======
``u_buffer.u_request``     ``request_control``     628     -71.3 ps  B, C, D
``u_buffer.u_lookahead``   ``lookahead``           204     -72.5 ps  A, B
``u_route.u_tracker``      ``congestion_tracker``  185     -55.9 ps  F
``u_route.u_hop``          ``hop_choice``          64      -59.5 ps  E
``u_buffer.u_skip``        ``skip_lookup``         30      -62.6 ps  B, C
``u_buffer.g_data[0..3]``  data memories           30      -57.9 ps  G
``u_buffer.u_sideband``    sideband memory         22      -85.6 ps  A, H
``u_buffer.u_xbar``        ``xbar_output``         21      -20.8 ps  I
``u_route.u_queue``        ``route_queue``         17      -35.0 ps  J
``u_route.u_lookup``       ``route_lookup``        9       -42.3 ps  J
``u_decode``               ``header_decode``       9       -23.7 ps  J
``u_buffer.u_credit``      ``credit_return``       6       -22.9 ps  K
``u_buffer.u_grant``       ``grant_control``       3       -52.9 ps  B
``u_buffer.u_read``        ``read_control``        2       -34.2 ps  K
``u_buffer.u_prefetch``    ``prefetch_bank``       2       -4.2 ps   K
========================== ======================= ======= ========= =======

We keep one RTL for both grades and close the grade with SLVT cells on the
failing paths, placed by setup repair's threshold swap, in the 900 MHz
floorplan. Each class below has a next step, an RTL restructuring that keeps
every cycle count of the specification (two cycles from a hop choice to the
reservation that the next choice sees, at most nine from a header to its
request, and every throughput), to be taken only for a class that the swap
does not close. Since the RTL is shared, such a step changes the 900 MHz
grade as well, which then needs a new release.

A, sideband read choice (``lookahead``, fed by ``request_control``)
  Each cycle the look-ahead picks the VC whose next entry it reads and
  sends that VC's pointer to the sideband memory's read address. A VC may
  read only while request control's ``scan_stop`` for it is low, which
  comes from the difference of its scan position and its next request, a
  6-bit subtract and two compares. Eligibility then passes four round-robin
  arbiters, the priority among the leaving, granted and waiting VCs and an
  8:1 select of 8-bit pointers, some 24 gates, and the address runs to the
  memory's pins at the south end of the data column, with 50 ps of setup
  and the 10% derate. This is logic depth into a memory. Next step: request
  control keeps that difference for each VC as a register (8 x 6 bits),
  raised when the look-ahead takes a header of the VC and lowered at each
  request of it, so that ``scan_stop`` becomes two compares of a register.
  The register holds in each cycle the value that is subtracted today, so
  no cycle changes, and class B's keep decision takes the same difference.

B, returning sideband entry (``lookahead``, ``sideband_write_buffer``, ``request_control``, ``skip_lookup``)
  The entry read in the cycle before returns from the memory, 218 ps after
  the clock, or from the sideband write buffer when one of its 35 slots
  holds that address, found by comparing each slot's address with it. In
  the same cycle request control decides whether to keep the entry or to
  rewind and pause the look-ahead's VC, whether a skipped header goes to
  the lookup pool and skip lookup's offer, and whether a returning tail
  gives the candidate its length so that it can be requested now (the
  request choice, its round robin and the allocator registers). This is
  logic depth after a memory output or a 35-way compare. Next step: the
  write buffer compares each slot with the read address when the read is
  issued and registers the 35 match bits beside the read in flight. A slot
  written in that cycle gets a 0, since the look-ahead cannot read a word
  in the cycle it is written. The choice between buffer and memory then
  comes from registers. Request control forms its choice for both values of
  the returning tail bit and lets the bit select last.

C, route results (``hop_choice`` into ``sideband_write_buffer``, ``skip_lookup`` and ``request_control``)
  A route result leaves hop choice's result registers and is paired in the
  buffer with its packet: a queue result with the write buffer's oldest
  route-waiting slot (a 35:1 select of VC and packet number), a skipped
  lookup's result with skip lookup's oldest lookup under way. Request
  control subtracts the VC's next request (an 8:1 select) to find the
  packet's place, and enables one of the 32 places' clock gates or
  requests at once. The three units stand apart, and in release 1.3 the
  ``route_overflow`` register stood by the write buffer in the south-west,
  some 90 um from request control. This is logic depth and a wire across
  the die into clock gate enables. Next step: form the place of both
  sources' packets before the result comes, from registers alone, decode
  the 32 place enables for each, and let ``route_valid`` and
  ``route_overflow`` select only at the last AND-OR before the gates. A
  register on the route result would keep the nine-cycle bound (7 of 9),
  but a skipped lookup would then take eight cycles from its read to its
  result instead of about seven, which is all the time that four places
  give at one request every two cycles, so we do not plan it.

D, end notices (``write_control`` into ``request_control``)
  Whether a VC may send its next end notice depends on its open packet:
  write control's number of its last header, that packet's distance from
  the head packet, and its tag compared with the notices owed. A round
  robin among the VCs and the chosen VC's tag follow, into ``recent`` and
  ``owed``. This is logic depth. Next step: write control keeps the one-hot
  tag of each VC's open packet as a register, and request control registers
  whether the open packet lies within six of the head packet, formed from
  the next values of both numbers, so that each VC's readiness to send
  comes from registers.

E, hop choice, first stage (``route_lookup`` into ``hop_choice``, through ``congestion_tracker``)
  This is the loop that the specification names among its known risks.
  The class of the decision's output VC, registered in the lookup's data
  stage, selects each network port's cost from its four classes in the
  tracker, a select that a buffer tree fans out to 225 multiplexers. The
  costs then pass the minimal cost's select, the biased deroute costs, the
  15 x 15 compares, the winner and its cost, into ``stage_cost``. The loop
  takes two cycles, since the reservation of one decision's second stage is
  in the costs that the next decision's first stage reads, and it can take
  no register. Next step: the tracker keeps a class-selected cost for each
  port (45 x 5 bits), loaded every cycle with the next cost in the class of
  the decision whose first stage comes next. That class is known a cycle
  ahead, from the ``hops`` field in the lookup's read stage, for each
  decision that the costs can change (those for a terminal and listed ones
  cannot). The register holds what the first stage reads today, so the
  loop stays at two cycles. The class select and its fan-out move into the
  tracker's update, which class F's step must then carry, and the tracker
  gains 225 flops.

F, tracker update (``congestion_tracker``, fed by ``hop_choice`` and ``grant_control``)
  Each pair's count takes a reservation from hop choice's second stage or a
  release from grant control in the buffer, in release 1.3 up to some 70 um
  south of the tracker's far end, and the pair's cost register takes the
  new level plus the new count, a 4-bit step and a 5-bit add in full-adder
  cells after the hit. None of the 185 endpoints is among the 40 paths that
  the run lists. Next step: the cost register selects one of three sums
  formed before the hits are known (the cost, or the bus level plus the
  count on a bus update, and that sum plus or minus one, with the count's
  limits at 0 and 15 read from registers), so that the hits only select.
  The release is registered again beside the tracker, so that it lowers the
  count one cycle later, still within the four cycles after the grant on
  the pins that the interface specification allows.

G, data memory read address (``read_control`` into the four data memories)
  Read control forms the read address from the granted packets and the
  leave decision in the cycle before the word leaves, since one word a
  cycle needs the next read in flight, and one 8-bit net takes it to all
  four memories over 172 um of the column. Memory 3 at the north end misses
  by 57.9 ps, memory 0 by 28.2 ps. This is a wire along the die into
  memories, whose views are typical-only, so the figures are estimates.
  Next step: read control keeps one copy of the final address select for
  each memory, kept apart in synthesis and placed by its memory, so that
  each net reaches one memory. The address cannot take a register.

H, sideband write port (``sideband_write_buffer`` into the sideband memory)
  The sideband memory's 22 endpoints are its pins: the read address of
  class A, whose paths the run lists, and at least 13 write pins, since the
  read side has nine. The write buffer drives the write address and data
  from its head slot, a 35:1 select of the slot's address, word and route
  (or the route result itself when it comes for the head), or from an
  arrival, which takes the port first. This is logic depth into a memory.
  Next step: the write buffer keeps a copy of its head slot's fields in
  registers, loaded with the next head's fields when the head moves or its
  slot takes its route, so that the 35:1 select leaves the path.

I, crossbar select (``read_control`` into ``xbar_output``)
  The leave decision selects one of eight prefetch registers or the memory
  output into the 256 output registers that line the east band. This is
  fan-out along the band. Next step: a copy of the leave decision's selects
  for each quarter of the band.

J, header in cycle 0 (the FIFO's output register into ``header_decode``, ``route_queue`` and ``route_lookup``)
  The word in the FIFO's output register is checked and, in the same cycle,
  pushed into the route queue (the slots' clock gate enables), issued to
  the table port when the queue is empty, and registered by header decode.
  This is logic depth into clock gate enables. Next step: open the gate of
  the queue slot at the write pointer whenever the FIFO word is valid and
  let the checks decide only whether the pointer moves, as the tracker
  already opens its groups' gates on the early best offset. The slot at the
  write pointer is free, so a word written there and not pushed is not
  read.

K, others (``read_control``, ``credit_return``, ``prefetch_bank``)
  Read control's waiting counts, credit return's choice among the VCs and
  the prefetch registers' gate enables, 34.2 ps short or less. This is
  logic depth, and no step beyond SLVT is planned.

The grade's trial (run grade-trial-1) built the grade through the clock
tree and stopped at global route. Its figures are the flow's estimates, on
estimated wires and the memories' typical views:

=================================== ================= ======================
figure                              900 MHz grade     grade-trial-1
=================================== ================= ======================
synthesized cells                   49,939            50,202
synthesis slack estimate            -42 ps            -83 ps
placed instances, taps included     59,028            59,660
SLVT cells at placement             0                 1,851 of 59,652 (3.1%)
setup after placement               \-                +56.8 ps
setup after the tree and repair     \-                +5.1 ps
hold after the tree and repair      \-                +6.1 ps
hold buffers after the tree         1,022             948
=================================== ================= ======================

The swap closed all classes at the tree stage. By the kit's SS tables an
SLVT gate is some 35% faster than its RVT twin and 17% faster than its LVT
twin (INVx1, AND2x2 and BUFx2 at 20 ps input slew), so the worst path of
grade-timing-1, about 24 gates, needs some seven of them moved from RVT to
SLVT. The margin of +5.1 ps is thin, and the extracted wires and the
ECO stage decide the grade.

The routed layout met timing with room to spare: sign-off reads +34.5 ps
at SS in ``func`` with no failing endpoint (release-1.4), and the flow's
ECO stage found nothing to repair. The repairs after placement took back
most of the swaps: the routed database holds 486 SLVT cells, 0.86% of its
cells.

Global route of the trial stopped on one track of overflow in one vertical
gcell at (70.1, 162.45 um), east of route table 2's pin channel among the
tracker's cells. Global route alone on that tree, with the M3 reserve at
0.05 in place of 0.10 or M2 at 0.15 in place of 0.20, ended without
overflow. The flow now takes M3 at 0.05 in both grades, release 1.2's
value and the lowest the project takes, which leaves fewer free tracks for
a metal-only change than release 1.3's 0.10.

With M3 at 0.05 both grades route globally without overflow, and
detailed routing ends with no violation (runs/grade-1.rst).

SLVT cells
~~~~~~~~~~

Synthesis maps to LVT and RVT as in the 900 MHz grade. From placement on,
setup repair in each stage (placement, tree, route and ECO) may change a
logic cell on a failing path to its SLVT twin, and the buffers it adds there
may be SLVT. The flow's cell list bars the xp sizes in both grades, so an
xp33 gate on such a path becomes an SLVT cell of size x1 or larger. Of the
1,851 SLVT cells at the trial's placement, 877 are inverters and buffers.
The other cells keep their thresholds:

=============================== =============== ==========================================
cells                           threshold       kept by
=============================== =============== ==========================================
registers, clock gates, latches LVT             the flow's register list
clock buffers                   LVT             the tree's buffer list
hold delay cells                RVT             hold repair's list (HB2xp67 to HB4xp67)
port buffers                    LVT             named by master, kept from repair
spare cells                     RVT gates,      named by master, do-not-touch
                                LVT registers
=============================== =============== ==========================================

An SLVT cell sits on an implant of its own, which the filler placer fills
only with fillers of the same flavour, so the grade's fill takes SLVT
fillers too. The share leaves fill out.

The tree, route and ECO stages swap only what still fails at their stage.
We expect the routed share to stay at a few percent, far under the
specification's 25% (some 14,000 cells). ``make check-slvt-share``
(``scripts/check_slvt_share.tcl``) counts the instances of the routed
database other than fill and tap cells and the memories, with clock and tie
cells, and fails above 25%. A planted
fault of the grade's sign-off shows that it fails.

``make check-slvt-share`` counts 486 SLVT cells of 56,540, 0.86%, on the
grade's routed database (release-1.4). Their leakage at TT is 5.8 uW in
sign-off's power report.

The SLVT cells cost leakage. The kit's TT Liberty (0.7 V, 25 C) gives no
``cell_leakage_power``, so the figures below are its leakage without a
state condition:

============= ========== ========== ========== ======= =======
cell          LVT        RVT        SLVT       SLVT /  SLVT /
                                               LVT     RVT
============= ========== ========== ========== ======= =======
INVx1         503 pW     51 pW      5,104 pW   10.1    100
NAND2xp33     284 pW     30 pW      2,846 pW   10.0    94
NOR2x1        807 pW     82 pW      8,269 pW   10.3    101
AOI21xp33     448 pW     47 pW      4,538 pW   10.1    97
OAI22xp33     548 pW     59 pW      5,538 pW   10.1    94
AND2x2        1,456 pW   150 pW     14,870 pW  10.2    99
BUFx3         2,012 pW   205 pW     20,420 pW  10.1    100
============= ========== ========== ========== ======= =======

An SLVT cell leaks ten times its LVT twin and some 90 to 100 times its RVT
twin. The 1,851 SLVT cells of the trial's placement leak 24.4 uW at TT,
where their RVT twins would leak 0.25 uW and their LVT twins 2.4 uW. They
add some 24 uW to the 51 uW that release 1.3's standard cells leak (sign-off's
power report of release-1.3), a few hundredths of a percent of the block's
power. At the 25% ceiling, some 14,000 cells at the trial's mean of
13.2 nW, they would add about 0.2 mW.

Clock trees
~~~~~~~~~~~

The trees are built with the settings of the 900 MHz grade: a BUFx16f root
for each clock, M5 wires, LVT clock buffers, the tree builder's skew bound
at 25 ps, and each memory on a tree net of its own one level above the
leaf. The targets are sign-off's: skew at the port registers within 5% of
the period, 50.0 ps on ``clk`` (release 1.3: 15.9 ps, worst of both
clocks), and clock-pin slew at TT within 60 ps (release 1.3: 30.7 ps).

========================== ===================== ==================
insertion, SS / FF         900 MHz grade, same   grade-trial-1
                           stage
========================== ===================== ==================
``clk``                    235.9 / 143.0 ps      246.3 / 150.6 ps
``rx_clk``                 205.7 / 128.7 ps      224.4 / 140.8 ps
========================== ===================== ==================

The trial's trees are 10.4 ps (``clk``) and 18.7 ps (``rx_clk``) later at
SS than the 900 MHz grade's. Port budgets count from the mean arrival at
the registers, so this moves no budget, and the switch sees the grade's
arrivals in its timing models.

In the grade's record run (release-1.4) the mean arrivals are 232.5 and
138.7 ps on ``clk`` and 209.7 and 130.3 ps on ``rx_clk`` at SS and FF, the
port skew is 11.4 ps and the clock-pin slew 30.2 ps, against 224.6, 133.4,
194.8 and 120.9 ps, 16.8 ps and 31.7 ps in the 900 MHz grade's.

Hold
~~~~

Hold is judged as in the 900 MHz grade, at FF (and SS and TT) in ``func``
and ``shift`` with 8 ps of uncertainty, and the core period does not enter
it. SLVT cells are faster at FF too, 27 to 29% below their RVT twins in the
kit's FF tables. The swap takes only cells of failing setup paths, which
are long (36 to 60 timing points in grade-timing-1). Where such a cell also
lies on a short path, that path loses the difference, and hold repair, which
follows setup repair in the tree and ECO stages, makes it up with the RVT
delay cells.

The routed netlist may hold at most 1,500 hold buffers (``make
check-hold-buffers``). The trial left 948 after the tree, against 1,022 in
the 900 MHz grade at the same stage, whose routed netlist in release 1.3
holds 1,340.

The grade's routed netlist holds 987 hold buffers (``make
check-hold-buffers``), and sign-off's worst hold is +5.4 ps at FF
(release-1.4).

Link input hold
~~~~~~~~~~~~~~~

This part holds for both grades. The link inputs have the thinnest hold of
the block: sign-off's worst hold in release 1.3 is +2.7 ps at FF on
``link_data[59]`` (release 1.2: +8.0 ps), and the hand-off check's parent
design gives the link inputs +0.5 ps.

The input budget lets data change at the mean ``rx_clk`` arrival, and
sign-off counts the input delay from the register whose arrival lies
nearest to that mean, ``u_ingress.u_fifo.g_entry[4].word[78]`` (early
arrival 110.1 ps at FF, behind an ICGx8DC clock gate). The capture register
``u_ingress.captured_data[59]``, a leaf at the west edge five buffer levels
down, is clocked at 126.8 ps, 16.7 ps after it. The data path is the pin
wire (2.5 ps) and one HB3xp67 (31.3 ps). Of those 33.8 ps, the later clock
takes 16.7 ps, the library's hold 6.3 ps and the uncertainty 8 ps, which
leaves the +2.7 ps that sign-off reports, to rounding.

The flow's timing of the same layout reads the worst link input at +6.8 ps
(+7.0 ps on ``link_data[59]``), 4.3 ps more than sign-off there. Of the 265
link inputs, 219 carry an HB4xp67 on their path and read +14.5 ps or more in
the flow's timing, and 38 carry only an HB3xp67 and read +6.8 to +13.8 ps.

The flow now lengthens the thin ones in place (``lengthen_link_hold`` in
``flow/lib.tcl``, after hold repair in the tree stage and again on the
extracted wires in the ECO stage). Each link input under 14 ps in the
flow's timing (``link_hold_margin``) takes the next longer delay cell of the
ladder HB2xp67, HB3xp67, HB4xp67 in place of the one on its path, so that
no cell is added. Adding one would not do, because the 900 MHz grade has
185 placed cells left under its goal of 56,578 and a buffer on each of 265
inputs takes more. On release 1.3's routed database the change took 38
cells and moved the worst link input from +6.8 to +14.5 ps in the flow's
timing, about +10 ps at sign-off. The link keeps some 600 ps of setup to
spare (a 576 ps budget of a 1,280 ps period), which the longer cells hardly
touch.

The other cause is the spread of the capture registers' clock about the
mean. The mean is set by the FIFO entries, 2,112 of the 2,393 scan flops on
``rx_clk``, which sit behind their clock gates, and sign-off compares the
reference register's early arrival with a capture register's late arrival,
so 10% of derate on a tree of some 140 ps at FF comes on top of the spread
itself. The first 1.0 GHz build shows how much the tree alone decides. Its
capture registers hung two levels deeper than the 900 MHz grade's (eight
buffers from the pin against five), although their mean arrival still lay
4 ps before the domain's. Every link path already carried an HB4xp67, and
the flow's timing read 229 link inputs under 14 ps, the worst at +6.5 ps.
A longer delay cell was not to be had, and a second one on each input would
have taken more cells than either grade's goal allows.

The 1.0 GHz grade's tree stage therefore also lifts the capture leaves
(``lift_link_capture_leaves``). Where a link input is still under the
margin after the delay cells, every leaf buffer that clocks a capture
register moves up to the net above its parent, and a parent that then
drives nothing is removed. All capture leaves move together, so their own
skew stays, and about one buffer stage (12 to 15 ps at FF) comes off their
clock. Hold repair then runs again, for the paths from the capture
registers into the FIFO entries above all. One level is allowed
(``link_capture_levels``, 1 in ``flow/settings.tcl`` for both grades). In the grade's
build it lifted 23 leaves, removed 11 clock buffers, and took the worst link
input from +9.4 to +18.9 ps in the tree stage's timing and to +16.2 ps on
the extracted wires, with no link input left under the margin.

The 900 MHz grade kept its leaves where the tree put them up to release
1.5, where the delay cells alone brought its worst link input to +15.6 ps
on the extracted wires (release 1.4). A lift then cost 110 hold buffers on
the FIFO write paths. Release 1.6's tree hangs the capture registers
deeper, and the delay cells alone left +6.3 ps in the flow's timing, +2.5 ps
flat and -0.3 ps in the hand-off parent design. With the lift allowed in
this grade too, the worst link input reads +13.5 ps in the flow's timing
after the ECO stage.

In the 1.0 GHz grade the link path is the same: the receive clock and its
tree settings, the capture registers (LVT) and the delay cells (RVT). No
logic cell lies on it, so the SLVT swap does not reach it and faster cells
cannot take its hold lower. The grade's record run shows this in sign-off's
hold at FF on the link inputs, whose path report names the cells, and in
the flow's figures ``link_hold_worst_ps`` after the tree and ECO stages and
``eco_link_hold_inputs_after``, the link inputs still under the margin,
which must be 0.

The grade's routed layout leaves no link input under the margin after
the ECO stage, the worst at +16.2 ps in the flow's timing, and +15.6 ps in
the flat interface timing of sign-off's own netlist and FF parasitics
(runs/link-hold-1.rst). The 900 MHz grade's worst link input reads +9.3 ps
in sign-off.

Placed cells
~~~~~~~~~~~~

The grade's configuration keeps the goal of 56,578 placed cells (56,000 and
the 578 spares), since the switch counts them 64 times in either grade. The
trial placed 632 more instances than the 900 MHz grade at the same stage
(59,660 against 59,028, taps in both), 263 more cells from synthesis at
1.0 ns and 369 from the repairs at placement. That difference does not
carry to the routed layout: the tree stage's setup repair, with SLVT twins
to swap, removed 520 buffers and inserted 177 in the trial, and the grade
left fewer hold buffers than the 900 MHz grade. Setup repair keeps its
buffering, since the grade's routed netlist holds some 50 SLVT BUFx4 of
rebuffering on paths that the swap alone did not close. The RTL steps of
classes E and F would add cells of their own.

The grade's routed layout of release 1.7 holds 56,548 placed cells, 55,970
without the spares, 30 under the goal (release-1.7). Synthesis keeps the
best of four draws, since one draw of the same RTL ended at 56,607 placed
cells by the flow's own count.

Power
~~~~~

At the same activity per cycle the logic's dynamic power scales with the
clock, by 10/9. So does the memories' power, at the limits' scaled figures
for the part that sign-off assumes and by 10/9 for the dynamic part of their
views. Leakage stays, and gains the SLVT cells. From release 1.3's 62.4 mW,
split by sign-off's power report of release-1.3:

================================== ============= ============= ================================
part, workload at TT               release 1.3   1.0 GHz       from
================================== ============= ============= ================================
memories, the limits' figures      26.0 mW       28.9 mW       4 x 4.45 + 4 x 2.78 mW
memories, their views              21.0 mW       23.2 mW       19.5 mW dynamic x 10/9, 1.5 mW
                                                               leakage
logic, dynamic                     15.35 mW      17.2 mW       x 10/9, and 1.1% more cells
logic, leakage                     0.05 mW       0.08 mW       and 0.024 mW of SLVT cells
total                              62.4 mW       69.4 mW
================================== ============= ============= ================================

The estimate is 69.4 mW, 11% above release 1.3, of which 52.1 mW are the
memories'. It rests on the memories' typical-only views and the limits'
figures, and takes the logic's activity per cycle as the 900 MHz workload's.

Sign-off gives the grade 68.1 mW at the workload, 51.0 mW of it in the
memories and 1.61 mW of leakage, 5.8 uW of that in the SLVT cells, against
62.4 mW and 47.0 mW in the 900 MHz grade (release-1.4). The estimate above
read 1.3 mW high, most of it in the logic's dynamic power.

Static drop at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~

The grid and the floorplan are the 900 MHz grade's, so the drop scales with
the current, by 69.4 / 62.4 = 1.11 from release 1.3's. The block's share is
2.5% of each rail (17.5 mV).

====== ================ ================ ================
rail   release 1.3      1.0 GHz,         left of the
                        estimate         block's 2.5%
====== ================ ================ ================
VDD    2.20%, 15.4 mV   2.45%, 17.1 mV   0.05%, 0.4 mV
VSS    2.09%, 14.6 mV   2.32%, 16.2 mV   0.18%, 1.3 mV
====== ================ ================ ================

The margin on VDD is smaller than the spread between releases on the same
grid (2.15% to 2.28% on VDD in releases 1.1 to 1.3), so the
grade's run may exceed 2.5% on VDD. If it does, the first step stays inside
the grade: the worst VDD point of release 1.3 is a clock buffer by route
table 1, in the dome of the memories' current, and a lower placement density
for the logic around the route tables, set in the grade's file, takes logic
current out of that dome. The grid itself is shared. A wider change, such as
M4 straps at a closer pitch over the logic, would change the 900 MHz
grade's layout too, and both grades would be rebuilt and signed off again.

Sign-off's drop in the grade's record run is 2.37% on VDD (16.6 mV, at
route table 2's memory) and 2.30% on VSS (16.1 mV, among the cells beside
it), under the 2.5% share, so the remedy above was not used
(runs/ir_vdd_1000mhz.png, runs/ir_vss_1000mhz.png). The 900 MHz grade reads
2.21% and 2.09%.

Grid share
~~~~~~~~~~

The grid is unchanged, so its share of the M6 and M7 tracks is the 900 MHz
grade's. The grid stage reports 24.5% of the 2,877 M6 tracks and 23.5% of
the 1,824 M7 tracks in both grades, and ``make check-grid-share`` measured
23.9% and 23.5% on release 1.3's routed database, against the
specification's 25%.

``make check-grid-share`` measures 23.9% on M6 and 23.5% on M7 on the
grade's routed database, as on the 900 MHz grade's.
