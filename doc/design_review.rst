Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case and fixed in the plan. The last column names the testbench
run, assertion, model or flow run that covers it.

The change that let two overflow lookups be under way was reviewed the same
way, by a reviewer who had only the requirements, the plan and the interface
specification. Its findings follow the first table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Back-to-back two-word packets at the full link rate asked for 1.30
       sideband writes a cycle on one write port, and the FIFO overflowed
       within about 30 cycles.
     - serious
     - Each sideband entry is written once (body words and overflowed headers
       on arrival, queued headers with their route), through a two-entry write
       buffer that gives arrivals priority and forwards to reads.
     - Bench run ``workload`` (link phase, ``link_words_per_cycle``), the
       buffer's assertion that no arrival is dropped, model
       ``buffer_pipeline``.
   * - With a standing backlog of two-word packets the tail was learnt on the
       cycle it left, so each packet cost two or three idle cycles (0.40 to
       0.50 words a cycle).
     - serious
     - Per-VC sideband look-ahead at least four words ahead, the length in the
       request or an end notice three cycles early, one grant held in advance.
     - Bench run ``workload`` (``xbar_words_per_cycle``).
   * - Requests came only from the prefetch register, so two-word packets in
       one VC left at 0.33 to 0.40 words a cycle.
     - serious
     - Up to two requests outstanding per VC from the look-ahead, granted in
       order, and the next packet streams from memory after the tail.
     - Bench run ``allocator_latency`` (one VC).
   * - A credit-bus update on the same edge as a reservation overwrote it, and
       delta updates counted packets twice.
     - serious
     - The bus carries absolute levels, the tracker keeps a separate
       reservation count per output and class released at grant, and hop
       choice reads their sum formed on the write side.
     - Route unit assertion of the two-cycle bound, bench run ``deroute``.
   * - A configuration read replied without its data, which arrived a cycle
       after the reply word was written.
     - serious
     - Configuration packets are one word, the table access takes the port at
       cycle 1 ahead of lookups, and the data is merged before the write at
       cycle 3.
     - Bench run ``config``.
   * - A route written while its header was being fetched was lost, and the
       VC stalled for good.
     - serious
     - The read side stops at the first unwritten header entry, a route that
       lands during a fetch is also written into the prefetch register, and a
       read of the address being written returns the old data.
     - Model ``buffer_pipeline``, the buffer's assertion that no entry is read
       before it is written, bench runs ``overflow`` and ``workload``.
   * - Five 42 um memories stacked to 210 um in a core about 192 um tall.
     - serious
     - The column holds the four data memories only, the sideband sits west
       of it, and the column is split two and two if the core is too short.
     - Floorplan check in CI.
   * - No layer above M7 exists, so two-edge feed gave 26 to 31 mV of drop
       against a limit of 18.9 to 21 mV.
     - serious
     - Supply pins at the strap ends on all four edges, and IR analysis with
       its sources at those pins only.
     - Sign-off ``ir`` check with those sources, grid track-share report.
   * - The FIFO storage read was timed as a synchronous path, and all 2,112
       storage paths failed setup.
     - serious
     - Every path between the clocks is bounded by ``set_max_delay
       -ignore_clock_latency`` of one core period, hold cut, with a reason.
     - Sign-off ``timing`` and ``crossings`` checks in ``func``, and the early
       check in CI.
   * - A receive-only reset made the core read eight old FIFO entries again,
       and words in flight during a core reset overwrote unread entries.
     - serious
     - Either reset empties both FIFO halves, link words are discarded while
       either half is in reset or link-ready is low, and link-ready rises only
       when both are out of reset.
     - Bench run ``resets``, model ``credit_protocol``.
   * - A full credit reload after a receive-only reset overran occupied
       regions, and a closing word returned a credit never spent.
     - serious
     - The upstream zeroes its credits when link-ready falls, the block
       returns one credit per free slot less the kept slot, closing words
       counted as occupied.
     - Model ``credit_protocol``, bench run ``resets``.
   * - A core reset during a ten-word packet left it open at the crossbar.
     - serious
     - A registered port-in-reset level on the east edge tells the allocator
       to drop this port's requests and close its open packet. Grants are
       ignored until the reset ends.
     - Bench run ``resets``.
   * - Terminal codes 19 to 31 could wrap to network outputs.
     - minor
     - Such packets are discarded and counted, with credits returned.
     - Bench run ``config``.
   * - Regions were fractional at 6 and 7 VCs.
     - minor
     - ``R = floor(256 / NUM_VCS)``, and VCs at or above ``NUM_VCS`` are
       discarded and counted.
     - Bench runs read ``PORT_INFO`` and count the credits, run ``config``.
   * - A header routed from its prefetch register could starve behind a
       queue that never empties.
     - minor
     - It is served ahead of the queue, since it is older.
     - Bench run ``overflow``.
   * - Cut-through packets could outrun their own arrival.
     - minor
     - ``xbar_valid`` qualifies each word and gaps inside a packet are
       allowed.
     - Bench runs ``workload`` and ``random``.
   * - The deroute flag was never set on the way out.
     - minor
     - Set in the header flit from the route result as the header leaves.
     - Bench run ``deroute``.
   * - A configuration write against queued headers had no stated outcome.
     - minor
     - The interface specification states which entry a queued lookup sees.
     - Bench run ``config``.
   * - The typical-view derate was applied to setup only.
     - minor
     - The 10% derate applies to memory hold as well.
     - Constraints, sign-off ``sdc`` check.
   * - The write-pointer synchronizer was clocked by ``rx_clk``.
     - minor
     - It is clocked by ``clk``.
     - Sign-off ``crossings`` check.
   * - An empty VC's first word waited for a memory read, which broke the
       nine-cycle bound.
     - minor
     - It bypasses into its prefetch register.
     - Buffer assertion of the nine-cycle bound.
   * - (after the plan) A standing backlog of single-word packets drained at
       0.46 to 0.49 decisions a cycle, because every header in it had skipped
       the full route queue and only one overflow request could be in flight.
     - serious
     - The route unit acknowledges each overflow request in the cycle after
       its lookup starts, and up to two overflow lookups are under way,
       results in order.
     - Bench runs ``overflow`` and ``workload``
       (``route_decisions_per_cycle``), model ``buffer_pipeline``.

Review of the overflow change
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four headers fill the route queue on VC 0, then single-word packets
       stream on VCs 1 to 7 and every header skips the queue. Overflow heads
       fill every decision slot, so the queue, whose headers are older, is
       never served and VC 0 stops.
     - serious
     - Overflow lookups still go first, but the queue head waits behind at
       most fifteen of them.
     - The route unit's issue rule, bench run ``overflow``.
   * - 31 single-word packets on one VC at the full link rate: 11 headers
       skip the queue and each is routed only as the VC head, about one
       packet every 13 cycles.
     - serious
     - None in this design. Routing from the look-ahead would need the header
       fields in the sideband. The limit is stated in the plan and the
       interface specification.
     - Open, listed in the README.
   * - A second write of an overflow route into the sideband write buffer,
       which has no bound for overflow results, could overflow it.
     - serious
     - Not present in the RTL: an overflow route goes into the request logic
       only, and the sideband entry is written once on arrival. The plan now
       says so.
     - Buffer assertion that no sideband entry is written for a slot whose
       word has left, and the sideband write buffer's assertion that every
       route result pairs with a queued header.
   * - The offer changes between the lookup start and ``overflow_taken``, so
       the answer is credited to another VC.
     - serious
     - Not present in the RTL: the offer register is held until
       ``overflow_taken``. The plan now says so.
     - Buffer assertions on overflow results, bench runs ``overflow`` and
       ``workload``.
   * - A header pushed into an empty queue while two older overflow heads
       are offered is requested in cycle 10.
     - minor
     - The interface specification's definition of "without contention"
       now excludes offered or pending overflow lookups.
     - Route unit assertion of its share of the bound.

Second review of the plan
-------------------------

A second reviewer read the requirements and the plan and worked six cases
through them. Each was then turned into a directed bench run and run on the
RTL as it stood before any change (the testbench's record lists the
failures), and the design was fixed where the run failed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Four switches around a square send all traffic in one VC class, each
       packet turning at the next corner. Every packet holds a full buffer
       that the next one waits on, and no credit ever returns. A one-port
       bench drains its outputs and cannot show it.
     - serious
     - Header field ``hops``: a network hop leaves on VC ``hops`` and raises
       it, so VCs rise along every path (VCs 0 to 5 for six hops). The
       class of the output VC drives cost, reservation and requests.
     - Model ``vc_order`` (the old rule deadlocks in 12 steps), bench run
       ``output_vc``.
   * - Configuration packets are link-local, so the 45 network ports of a
       switch, which only see traffic from other switches, could never be
       configured.
     - serious
     - A configuration packet carries a list of up to four output ports,
       each taken without the tables, and is consumed at an empty list. Its
       reply carries its own list and continues the hop count.
     - Bench run ``listed_config``.
   * - With 25 ns of cable each way and a reset of 10 cycles,
       ``credit_ready`` was low for about 25 ns, and about 20 words sent
       before the upstream saw the fall arrived after the rise, one of them
       decoded as a header.
     - serious
     - ``credit_ready`` stays low for 256 core cycles (284 ns) after every
       fall, against a specified link round trip of at most 256 ns.
     - Bench run ``long_link`` at a 256 ns round trip with the shortest
       reset.
   * - A burst on VC 0 fills the route queue, then single-word packets on
       VCs 1 to 7 at the full link rate skip it for good and VC 0 stops.
     - serious
     - None needed: this was found in the review of the overflow change and
       the queue head already waits behind at most fifteen overflow
       lookups.
     - Bench run ``overflow`` (longest request wait 22 to 26 cycles against
       a bound of 137).
   * - A region holds 31 words and its closing word, one word leaves and
       its credit lets the upstream open a packet, and a second receive
       reset finds no slot for its closing word.
     - serious
     - None needed: the credit balance starts at -1 when the closing word
       took the kept slot, so no credit returns until a second word leaves,
       and a closing word always finds a slot.
     - Bench run ``double_reset``, model ``credit_protocol`` (covers for
       the second reset).
   * - Two requests per VC cover the allocator loop only with one-cycle
       arbitration. With two cycles, two-word packets in one VC leave at
       0.8 words a cycle.
     - serious
     - The allocator may grant three cycles after a request or after the
       tail that freed a place. The port keeps three requests a VC, holds
       two grants in advance and looks twelve entries ahead.
     - Bench run ``allocator_latency`` and the ``workload`` figures, both
       with grants three cycles late.

Review of the route queue change
--------------------------------

The plan's answer to the one-VC routing rate (a route queue of ``R - 1``
headers, and routed entries taken from the sideband write buffer) was given
to a reviewer who had only the requirements, the plan and the interface
specification, with the RTL for today's cycle timing. The reviewer worked
bursts on one, two and eight VCs, single-word and two-word packets, resets
in a burst, a header read again by the look-ahead, grants three cycles late
and the worst arrival pattern for the write port. No lost, doubled or late
write was found, the write buffer was shown to need at most ``R + 2``
entries, and one VC's unrouted headers never exceed ``R - 1``. Four faults
were found.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A two-word packet whose route comes after its tail and the next
       header were written cannot be requested from its route result. Every
       later route of that VC then comes back while an older packet is
       unrequested and goes through the look-ahead, three cycles a packet,
       so one VC settles at 0.33 decisions a cycle. A grant one cycle late
       does the same.
     - serious
     - Each VC keeps the routed packet after its candidate, and the
       look-ahead reads one header past the next request, so that the next
       is ready when a request is sent.
     - Bench run ``workload`` (``one_vc_route_decisions_per_cycle``).
   * - Table requests at the link rate on one VC take the table port in
       most cycles, and their replies' routes issue only in link gaps.
     - minor
     - The interface specification counts one decision for each table
       access.
     - Statement only.
   * - A look-ahead read of an entry that the write buffer writes in the
       same cycle returns the old entry.
     - minor
     - An entry being written in that cycle is also taken from the buffer.
     - Buffer assertion on reads of unwritten entries, model
       ``buffer_pipeline``.
   * - The plan's model section and the buffer's assertion still required
       every entry to be written before it is read.
     - minor
     - The rule is now written, or taken from the buffer with its write
       dropped. The model drops a write when the look-ahead keeps the entry,
       with a queue of one region less one.
     - Model ``buffer_pipeline``, buffer assertions.

Review of the scan order, hold repair and grid change
-----------------------------------------------------

The new order of the scan chains, the hold repair and a proposed change of
the power grid (M4 straps over the standard cells) were given to a reviewer
who had only the requirements, the changed sections of the plan, the limits
and the constraints. The reviewer worked chain cuts between branches, chain
ends on synchronizers, shift and input hold at every corner, the port skew
limit, the delay cells at SS and a sheet-resistance model of the grid, and
found seven faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - M4 straps kept out of the memories and their pin channels reach
       neither the worst point (route table 2) nor the east edge past the
       data column, and by the reviewer's model lower the drop by 8 to 9%,
       to 2.69 to 2.71% against 2.5%.
     - serious
     - The straps came with wider M5 straps over the memories and the
       sideband memory moved from the middle of the core to the south end
       of the data column. Sign-off's drop is measured on each step.
     - Sign-off ``ir`` and the goal on ``ir_drop_pct`` (runs/grid-1.rst).
   * - Clocking the input registers one stage early moves them up to 35 ps
       at SS from the leaves, against 55.6 ps of port skew that the output
       registers at the leaves share.
     - serious
     - Dropped. On a trial layout it also gave 95 ps of clock slew at TT on
       the credit bus registers.
     - Sign-off ``clocks`` (runs/hold-1.rst).
   * - The 0.5% left to the switch is not derived: at about 89 mA a rail it
       is 3.5 mV, or some 41 mOhm from the switch's supply to all of the
       block's pins of a rail together.
     - major
     - The integration notes state the split and what it asks of the
       switch's grid.
     - Statement only.
   * - M4 straps in the east band and the receive strip cost tracks where
       the pins enter and where the drop is already low.
     - major
     - The straps stop at the east band. They do run over the receive
       strip, whose drop stays low, and the flow reports their M4 track
       share; global route has no overflow and the router no violation.
     - Flow figure ``M4_grid_track_share_pct``, the route stage.
   * - A chain whose last flop is a synchronizer's first stage was read as
       passing that flop to the next chain, which would unbalance the
       chains or leave the domain's last flop off every chain.
     - major
     - No flop leaves its chain: the chain's last flop that receives no
       crossing moves to its end. The plan now says so.
     - ``make check-scan-shift`` and the floorplan check's chain item.
   * - Link registers clocked early would move hold repair to the FIFO
       write data behind them rather than remove it.
     - minor
     - Dropped with the early clock above.
     - Statement only.
   * - The integration notes gave 1,505 or 1,506 flops on each ``clk``
       chain, the plan 1,846.
     - minor
     - Corrected to 1,846.
     - Statement only.

Review of the memory move
-------------------------

Moving the route tables to the north edge and the sideband memory to the
south end of the data column came after the review above, so the changed
Floorplan and Power grid sections, with the drop pictures, went to a second
reviewer with the requirements, the limits and the constraints alone. The
reviewer worked the credit bus band above the tables, the tables' and the
sideband memory's pin channels, the M4 straps against the memory pins, the
drop against its split and the switch's share, and found five faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan does not say which way the route tables face. Facing west,
       table 0's pin channel to the receive strip would be 7.99 um against
       8.0 um.
     - major
     - The flow mirrors every memory so that its pins face east, as the
       plan now says; the tables' west sides have no pins.
     - Floorplan check (memory orientation), statement in the plan.
   * - The sideband memory's pins face the data column, whose west edge has
       no pins, so its nets leave the channel on M5 to reach the logic west
       and north of it.
     - major
     - Kept as in release 1.0: global route of the moved floorplan ends
       without overflow and the router leaves no violation. The plan says
       why the nets run so.
     - The route stage (overflow stops it), sign-off ``routing``.
   * - The switch's 0.5% is not shown to be reachable: with all 64 copies
       drawing 5.7 A a rail, a shared part of the switch's grid must stay
       under about 0.6 mOhm, and one pin's 0.9 mA spends 3.5 mV in some
       5 um of M7 strap.
     - major
     - The integration notes give these figures as what the switch's grid
       must meet. The split itself is the specification's.
     - Statement only.
   * - The plan said the flow's drop estimate reads high because of the
       memories' power, where it takes less memory power than sign-off and
       the excess comes from the logic at the timer's default activity.
     - minor
     - Corrected, with the note that the limit holds at the workload's
       activity.
     - Statement only.
   * - M7's sheet resistance for one net was given as 4.3 ohm/sq (4.25
       rounds to 4.2), and the M5 pitch as ten rows, where it runs in x.
     - minor
     - Corrected to 4.2 ohm/sq and 50 sites.
     - Statement only.

Review of the skipped-header change
-----------------------------------

Routing headers that found the route queue full from decision fields in
their sideband entries changes the Pipeline section of the plan and the
sections Hop choice, Ordering of configuration against traffic and
Throughput of the interface specification. Those sections went to a fresh
reviewer with the requirements alone, before the RTL, in the form in which
skipped headers entered a four-entry lookup queue in the order of the
look-ahead's reads and skipped lookups always went ahead of the queue. The
reviewer worked configuration packets while the queue is full, a region that
wraps, packets granted in advance, both resets, an entry still in the write
buffer, six VCs, the field encoding and the routing rate of bursts with a
cycle model of the stated rules, and found eight faults. The design that was
built answers them, so the plan now reads differently in places.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A skipped header of a two-word packet read for its lookup but not
       kept is read again, and the plan gives no outcome for the second
       read: it is either decided twice, so that ``reserved`` rises twice
       and falls once, or never kept.
     - serious
     - The look-ahead keeps every header that it reads within four packets
       of the next request, and only a kept header enters the lookup pool;
       a header further on is not looked up.
     - Assertions in the request logic (a result with no packet waiting for
       it, a result over a routed packet) in ``make bench-assert``; bench
       run overflow (two-word skipped backlog); 201 stress seeds.
   * - A one-VC backlog of skipped two-word packets leaves at two thirds of a
       word a cycle: a skipped header is due 14 cycles after its read, past
       the twelve entries that the look-ahead keeps, so every header is read
       twice and the sideband port runs out.
     - serious
     - The look-ahead keeps sixteen entries a VC, so the header of a
       two-word packet is read, kept and looked up before its words are due
       (twelve gave 0.94 words a cycle).
     - Bench run overflow, one-VC skipped two-word backlog at one word a
       cycle.
   * - Bursts that overfill the queue lose up to three decisions at their
       end, because a queued header without its route stopped its VC's
       look-ahead, so a skipped header behind it was read late, and skipped
       lookups went ahead of older queued headers of their own VC.
     - serious
     - The look-ahead keeps a queued header without its route and its write
       is dropped; the route unit takes whichever of the queue head and the
       pool's nearest lookup is nearer to its VC's next request, each side
       behind at most fifteen of the other.
     - Bench run overflow: skipped routing figure (goal 0.5) on two, three
       and eight VCs, and the drain from a standing backlog.
   * - A slot indexed by the packet number could be filled by the read of a
       packet that was already requested, whose number then maps to the
       slot of the packet four later, which would leave on the wrong route.
     - serious
     - Only a header from the next request to three packets past it fills
       a slot; an older header fills nothing. The plan says so.
     - Assertion (a result over a routed packet), 201 stress seeds.
   * - The plan did not say where the output stage takes a skipped header's
       output VC, and bits 17:15 of its entry hold offsets.
     - minor
     - A skipped header's route goes with its request and grant and is never
       written to the sideband; the plan says so.
     - Scoreboard check of ``hops`` and the output VC on every run with
       skipped headers.
   * - The reply to a request that writes ``SELF`` would be decided with the
       old value if it skipped the queue and with the new one otherwise.
     - minor
     - The reply's offsets come from the new value, as the interface
       specification now states.
     - Bench run config, reply to a write of ``SELF`` with the queue full
       and not full.
   * - The plan did not say when a write of ``SELF`` takes effect for the
       offsets of the headers behind it.
     - minor
     - The interface specification states that a register write takes
       effect in cycle 1 of its request.
     - Bench run config.
   * - The widths of ``wr_fields`` and ``overflow_fields`` did not match the
       23-bit table, and no signal carried the packet number.
     - minor
     - Corrected: ``wr_fields[22:0]``, ``overflow_fields[28:0]`` with bit 28
       for offsets, and ``hdr_sequence[5:0]`` with each queued header.
     - Statement only.

Review of the spare cells and the metal-only change
---------------------------------------------------

The plan's section Spare cells, the integration notes' section on
metal-only changes, the cluster table, the rehearsal's change file and the
change stage's file format went to a fresh reviewer with the requirements,
after release 1.3's layout was signed off (the spare cells were placed
before this review, against the requirements' order; the base layers were
not changed for it). The reviewer recomputed the wire estimate from the
kit's Liberty tables, worked a per-VC flag, a clock gate's enable, a
partial reconnection and a receive-domain fix through the procedure, and
found five faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test
   * - Scan breaks unseen. A fix that changes a clock gate's enable takes a
       spare ICG and moves the gated clock's 291 loads onto it; with its
       test enable tied low, as the stage left every scan pin of a used
       spare, the gate passes no clock in shift and chains 0 to 5 break in
       every copy. A buffer that drives a scan input and functional loads
       would take that scan input behind the change. The change's checks
       ran no scan check, and equivalence holds scan enable at 0.
     - serious
     - A used clock gate takes its test enable from the nearest net of the
       scan enable tree; a buffer with scan and functional loads stops the
       stage; the change's checks run the scan shift check on the changed
       netlist. A used register stays off the chains, so the record of a
       change names its registers and the new logic that scan test cannot
       reach, and new test patterns are made for it (integration notes).
     - ``make rehearsal-signoff`` runs ``check-scan-shift`` on the changed
       netlist (runs/rehearsal-1.rst). No change of a clock gate was
       rehearsed.
   * - The plan's wire estimate was four to five times low: a NAND2xp33
       driving 35 um of wire (6.7 fF with its load) takes 143 ps at SS
       against 34 ps at 1 fF, with 292 ps of slew, close to the kit's
       320 ps limit; five of the eleven logic types of a cluster are xp33
       cells.
     - moderate
     - The plan now gives the Liberty figures and says that a long net of a
       change is driven by the cluster's AND2x2, OR2x2, AO22x1 or BUFx2. The
       mix stays as signed off in release 1.3; x1 drives for those five
       types wait for the next change of the base layers.
     - Statement only; open in the README.
   * - A per-VC fix, such as an eight-bit flag like ``lookup_wait`` with its
       set, clear and reset, needs at least four clusters, and the fourth is
       30 to 39 um from the request logic, beyond the 28 um bound.
     - moderate
     - None in the base layers of release 1.3; the plan says that a change
       of more than two registers in one unit reaches clusters beyond the
       bound, with the delays above.
     - Statement only; open in the README.
   * - The change file could not move one existing pin: ``move`` takes every
       load of a net and ``connect`` only pins of new cells, so a gate
       between a driver and some of its loads, or one input of an existing
       gate tied off, could not be written.
     - moderate
     - A ``reconnect pin:INSTANCE/PIN NETREF`` statement moves one existing
       input to a new net or to the net of another pin.
     - Not run by the rehearsal, which needs none.
   * - The stage's own checks: a spare output put on a net that already has
       a driver passed to routing; a new register could join a leaf of port
       registers and move their clock and the models' port arcs; the
       change's checks left out clock skew and crossings.
     - minor
     - The stage stops when a changed net has other than one driver, and
       passes over leaves of port registers; the change's checks run
       ``clocks`` and ``crossings``; the integration notes say to renew the
       timing models and run the hand-off checks after every change, and
       that a new crossing needs its constraint, which then changes too.
     - ``make metal-eco-test`` (a second driver, refused before routing);
       ``clocks`` and ``crossings`` in ``make rehearsal-signoff``.

Review of the 1.0 GHz grade
---------------------------

The plan's section 1.0 GHz speed grade went to a fresh reviewer with the
requirements, the locked limits of both grades, the grade's sign-off
configuration, the functional, shift and grade constraints, the flow
settings and the grade's settings file, the link hold procedures of the
flow and run grade-timing-1, after the grade's trial and before its
sign-off. The reviewer recomputed the port budgets, the power table, the
drop estimate and the placed-cells prediction, checked the SLVT delay and
leakage ratios against the kit's Liberty tables, followed the core period
through synthesis, the flow, sign-off, the hand-off views, the parent
timing check and the bench, and read the flow logs and routed netlists of
both grades' current builds, which are not yet recorded as runs. The
grade's early sign-off was run on its placed layout. The reviewer found
eight faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test
   * - The shift mode keeps the 900 MHz grade's bounds.
       ``constraints/shift.sdc`` gives the reset, FIFO storage and
       ready-level bounds as 1,111 ps and the Gray pointers as 555 ps, and
       the grade's shift mode reads that file alone, so the grade is held
       to a longest ``set_max_delay`` of 1.111 ns against its
       ``max_delay_ns`` of 1.0. The grade's early sign-off on
       ``build-1000mhz/flow/place.def`` failed ``sdc`` with
       ``limits/shift: set_max_delay: 1.111 (at most 1)``. The hand-off's
       ``iport_shift.sdc`` is a copy of the same file, so the switch gets
       these bounds too. The section says the bounds follow the period and
       names ``func.sdc`` alone.
     - serious
     - The shift mode now takes its bounds from the core period as the
       functional mode does (``constraints/shift.sdc``), and the grade's
       sign-off configuration reads ``constraints/grade_1000mhz.sdc`` ahead
       of it in both modes. The hand-off's ``iport_shift.sdc`` joins the
       two files, so the switch gets 1,000 ps and 500 ps.
     - ``make test`` runs ``early-grade``, the grade's early sign-off on the
       synthesized netlist: ``sdc`` passes 23 of 23 items with the fix,
       where the reviewer's run above failed. The grade's record run
       passes ``sdc``.
   * - The lift reruns hold repair over the whole design, and in the
       900 MHz grade that broke two limits. In that grade's build of the
       current flow the lift moved 14 leaves at a worst link input of
       +9.0 ps. The paths from the capture registers into the FIFO entries
       then read +2.9 ps (``u_ingress.u_fifo.g_entry[1].word[14]``), not
       the 40 ps that the section gives, and the rerun added 110 hold
       buffers. The routed netlist held 1,557 hold buffers, over the 1,500
       of ``make check-hold-buffers``, and 56,602 placed cells, over the
       goal of 56,578, although the section says the link change adds no
       cell. The settings now set ``link_capture_levels`` to 0 in the
       900 MHz grade, whose tree stage then leaves +9.0 ps, under the
       14 ps margin. The section still says that the lift holds for both
       grades.
     - serious
     - The lift is the 1.0 GHz grade's alone (``link_capture_levels`` 1 in
       ``flow/grade_1000mhz.tcl``, 0 in the settings), and the plan says
       so. In the 900 MHz grade the delay cells alone leave +15.6 ps on the
       extracted wires, no link input under the margin after the ECO
       stage, and +9.3 ps at sign-off, with 1,022 hold buffers at the tree
       and 56,400 placed cells. Hold repair after a lift still covers the
       whole design; in the 1.0 GHz grade it added no buffer.
     - runs/link-hold-1.rst; ``check-hold-buffers`` and the ``placed_cells``
       goal in both grades' record runs (release-1.4).
   * - The drop's split is not carried to the switch. The integration
       notes size the switch's 0.5% (3.5 mV) for 88 mA a rail a copy
       (0.6 mOhm common, 40 mOhm a copy). At the section's 69.4 mW a copy
       draws about 98 mA and 64 copies 6.3 A, so a switch built to those
       figures drops 3.9 mV (0.55%). With the block's estimate of 17.1 mV
       on VDD the path reaches 21.0 mV, the whole 3% of 0.7 V, before the
       spread of 0.13% between releases that the section cites. Its first
       remedy, a lower placement density around the route tables, spreads
       the congestion tracker and hop choice, whose classes E and F hold
       249 of the endpoints that failed at 1.0 ns.
     - moderate
     - The integration notes give each grade's power and what the switch's
       0.5% asks of its grid at the 1.0 GHz grade's current. The grade's
       own drop came out at 2.37% on VDD in run grade-1, under the plan's
       estimate of 2.45%, so the remedy by placement density was not
       used and the logic of classes E and F stays where it was.
     - Sign-off's ``ir`` and the ``ir_drop_pct`` goal in the grade's record
       run (release-1.4).
   * - The M3 reserve is now 0.05 with M2 at 0.20, the pair that left one
       M3 track over on release 1.3's tree stage (spares-1), while 0.10 left
       one over in both grades after the link hold change (the settings'
       own comment), so neither value has a margin. The setting is shared.
       The 900 MHz grade's routed layout is no longer release 1.3's, and
       the metal-only change, rehearsed at 0.10 on release 1.3's database
       (rehearsal-1), has fewer free M3 tracks in both grades. The section
       names only the trial's overflow and no new release of the 900 MHz
       grade.
     - moderate
     - The 900 MHz grade is released again (release 1.4), with its own
       record and release runs. Global route alone on both grades' tree
       stages ended without overflow at 0.20 and 0.05, 0.15 and 0.10, and
       0.15 and 0.05 on M2 and M3, and left one track over at 0.20 and
       0.10 (runs/grade-1.rst). The change stage routes with the same
       reserves.
     - ``global_route_overflow`` 0 in both grades' record runs. ``make
       rehearsal-signoff`` on release 1.4's database stopped in the change
       stage, the router having moved one other net on M2
       (runs/rehearsal-2.rst): open.
   * - The grade's spares cannot serve a fix on the paths that it closed
       with SLVT cells. Every spare gate is RVT (do-not-touch, so all 578
       stand unchanged in the grade's routed netlist), and by the kit's SS
       tables an RVT AND2x2 at 2 fF takes 35.7 ps against 22.4 ps for its
       SLVT twin. Each spare gate on such a path then costs some 13 ps
       against the tree stage's +5.1 ps, before its wire of up to 35 um.
       Most of the 1,232 endpoints that failed at 1.0 ns are in request
       control and the look-ahead, the units that the spare mix serves.
       ``make check-spares`` checks distance only, and the rehearsal's
       configuration includes the 900 MHz limits alone.
     - moderate
     - None in the base layers: the grade keeps the plan's spare mix, as the
       900 MHz grade does. The plan and the integration notes say that a
       metal-only fix in the 1.0 GHz grade on a path that SLVT cells closed
       needs the slack of RVT gates and their wire, some 13 ps a gate more
       than an SLVT twin, and that the change was rehearsed on the 900 MHz
       grade only.
     - Statement only; open in the README. ``make check-spares`` on the
       grade's routed database passes (34.91 um against 35 um).
   * - Nothing in CI builds or checks the grade. ``make test`` runs
       ``check-grade-design`` and the 900 MHz grade's steps, and ``make
       signoff`` takes one grade. The grade shares ``func.sdc``,
       ``shift.sdc``, the settings and the flow's procedures, and the
       changes of this section to them reached the other grade unchecked.
       The fault of the first row passes CI.
     - moderate
     - ``make test`` runs ``early-grade``: the grade's early sign-off on the
       synthesized netlist, with lock, ``sdc``, ``constrained`` and
       ``exceptions`` in both modes at every corner, in about two minutes.
       The grade's flow through placement stays out of CI, where it would
       add some ten minutes to a run of about twelve. ``make signoff``
       takes one grade a run, and the release signs off both.
     - The reviewer's early run failed ``sdc`` on the first row's fault;
       ``early-grade`` passes with the fix.
   * - The section predicts 56,951 placed cells, 370 over the goal of
       56,578 that the grade's configuration keeps (with a comment that
       SLVT cells add none), and plans to bar buffers from the grade's
       setup repair. The prediction adds the placement-stage difference to
       release 1.3's count and leaves out the tree stage, whose setup
       repair in the trial removed 520 buffers and inserted 177. The
       grade's current build ends at 56,540. The bar would take away part
       of what closed the grade, such as the 50 SLVT BUFx4 of rebuffering
       in its routed netlist.
     - minor
     - The plan gives the grade's routed count, 56,540 placed cells, 38
       under the goal, and the configuration's comment now says that
       synthesis at 1.0 ns maps some 260 cells more, which the grade's
       repairs take back. No bar on buffers was needed.
     - The ``placed_cells`` goal in the grade's record run.
   * - The lift's figures and claims do not hold. The tree stage now takes
       ``hold_buffers`` as the change in instance count after the lift,
       which removes emptied parent clock buffers, so the trial's 948 hold
       buffers read 937. The section's "11 fewer hold buffers" are 11
       removed clock buffers, since the rerun found no violation. Sign-off
       measures port skew from the domain's mean arrival, so lifting the
       capture registers one stage (12 to 15 ps at FF) moves them further
       from it (they lay 4.0 ps before it), and their port skew does not
       stay as it was. The chains were cut on the tree before the lift, so
       a link from a lifted leaf to a sibling loses the removed parent's
       common path.
     - minor
     - The plan's figures are corrected: the lift removed 11 clock buffers
       and the hold repair after it added none. The tree stage's
       ``hold_buffers`` figure is the change in instance count and so nets
       out removed clock buffers; ``make check-hold-buffers`` counts the
       delay cells of the routed netlist by master (987 in the grade's
       build). Sign-off's shift mode met hold at every corner with the
       chains as stitched before the lift.
     - Sign-off's ``clocks`` (port skew) and ``slack`` in both modes in the
       grade's record run.

Review of the request window, decision order and look-ahead change
------------------------------------------------------------------

The plan's changes to the request window, the decision order within a VC,
the request rule and the look-ahead's read choice went to a fresh reviewer
with the requirements, the interface specification and the plan, before
the layouts of both grades. The reviewer worked the cases by hand and read
no RTL. The packet-number window (a split at 48 for ``R - 1`` up to 41), the
decision order within a VC through header decode's skip state, the
nine-cycle bound, the 0.6 grants a cycle of a three-cycle allocator and the
look-ahead's deadlines for one- to three-word packets were found sound. The
reviewer found six faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - A header that finds room in the queue but skips it because an older
       header of its VC has no route keeps its offsets from ``SELF`` at its
       arrival. A ``SELF`` write while it waits gives it neither the old nor
       the new route, which the interface specification allowed only for a
       header that found the queue full, and its Throughput said that the
       headers of one VC always find room in the queue.
     - serious
     - The interface specification now defines a skipped header as one that
       found the queue full or came after a skipped header of its VC that
       has no route yet, and gives every skipped header the offsets rule.
       Which headers skip is not seen at the ports.
     - Specification change. The config run writes ``SELF`` while skipped
       headers wait, and its case ``self_behind_skipped`` writes it while a
       header that found room skips behind an unrouted one.
   * - A skipped header on offer waits while a header of its VC is in the
       queue, some 30 queue lookups at eight VCs, against the fifteen that
       Hop choice allowed. Enforcing the fifteen would stall the route unit.
     - serious
     - The fifteen stay as they are and do not override the wait: a skipped
       header waits for every queued header of its own VC, which is how the
       packets of a VC are decided in arrival order. Hop choice states it.
       The pool offers its nearest slot, so a held offer also delays skipped
       headers of other VCs behind it.
     - Overflow run, bursts in random order on three to eight VCs at 0.5000;
       ``make bench-overflow-all-vcs``.
   * - A packet four or more past its VC's next request when its tail was
       written (a 16-word packet behind seven two-word packets, three of
       them waiting) is requested only when it reaches the head of its VC,
       which leaves a gap of six cycles in a standing one-VC backlog.
     - serious
     - Its route or length is then only in the sideband, behind entries of
       older packets in the look-ahead. The look-ahead's peek reads on past
       a VC's full sixteen entries and fills the places (plan, Pipeline;
       review below).
     - ``+test=full_lookahead``, in ``allocator_latency``: B is requested
       one cycle after A's request, with length 2.
   * - The read-choice text let the leaving VC step back only when its tail
       entry was queued, while the table took a returning one too.
     - minor
     - The plan says queued or returning.
     - Hold phases of allocator_latency and random, 201 stress seeds.
   * - A grant on the pins in the cycle of the tail before it is neither in
       advance nor a grant while no packet is held, and the hold of a packet
       whose second entry is unread did not say which applies.
     - minor
     - The plan says that the case is judged in the cycle in which read
       control first sees the registered grant, so a grant on the pins in
       the cycle of the tail counts as one with no other held, and such a
       packet waits one cycle while its second entry is read.
     - Hold phases, 201 stress seeds.
   * - If a receive reset cleared the skip state, a later header could be
       decided before an older skipped one.
     - minor
     - Only a core reset clears it, which the plan now says.
     - Random run with resets, 201 stress seeds.


Review of the look-ahead's peek
-------------------------------

The peek went to a review with the requirements, the interface
specification, the plan and the RTL change, before the layouts. The review
built two tests (``peek_stress``, random traffic that keeps one VC after
another full while its requests wait, with and without resets, and
``peek_skipped``, skipped headers behind a full look-ahead) and ran them
with the existing random test at eight and six VCs. A route result in the
cycle of the peek's entry for the same packet, a peek held for lookup room,
the VC's own reads resuming behind the peek, the peek falling behind them,
a request by the fast path on the peek's VC, reads from the write buffer,
resets during a peek and the scan position taken at its start were each
reached and passed. The review found two faults.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - The peek gave way only to urgent reads, so while it ran the leaving
       VC read nothing ahead. Its queue fell to the one entry a cycle that
       its words use, and the next packet granted in advance started a
       cycle late, against Grants.
     - serious
     - The peek also waits while the leaving VC or the next granted VC
       wants a read. The plan's read order puts it after them.
     - ``make bench-peek-slice``: ``peek_stress`` seed 10 at eight VCs,
       seeds 8 and 14 at six, ``random`` seeds 9 and 35 at six.
   * - At the end of a run after a receive reset, the drain check read the
       upstream's credits two cycles after the last word left, before its
       credit came back.
     - minor (testbench)
     - The wait before the check also lets 40 cycles pass after the last
       crossbar word.
     - ``peek_stress`` seed 39 with resets, in ``make bench-peek-slice``.


Review of the read choice under load
------------------------------------

Tests driven through the ports alone, against the interface specification,
found three faults in release 1.6, all in the look-ahead's read choice and
the lookup pool that it feeds. Each now has a directed test that fails on
release 1.6 at eight VCs and passes on the mended RTL at eight and six VCs
with the RTL assertions on. At six VCs release 1.6 passes
``skipped_under_load``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - A VC with no request waiting ranked last in the read choice, behind
       VCs with requests waiting and the peek, so under load its routed
       eight-word packet waited some 5,000 cycles for its tail entry to be
       read and then for its request (Requests).
     - serious
     - Request control registers which VCs' candidates wait for their
       header or tail entry, and the look-ahead serves them in turn right
       after the urgent reads, with the peek for such a VC behind them. The
       peek starts on such a VC first.
     - ``unread_tail``: requested at most 102 cycles after its turn in
       seeds 1 to 30, against a limit of 521. Release 1.6 took 4,550 and
       7,913 cycles in seed 1.
   * - Under single-word load on the other VCs, a skipped header refused by
       the full lookup pool was read again at each pop together with every
       other refused VC, and the pool offered the lowest of its nearest
       slots, which busy VCs kept refilling. The header waited for as long
       as the load lasted.
     - serious
     - Refused VCs wait for their turn, one at a time, and the last free
       slot is kept for the VC whose turn it is. Slots as near to their
       VC's next request take turns at the offer.
     - ``skipped_under_load``: 24 rounds pass in seeds 1 to 30, each packet
       requested at most 172 cycles after its turn, against a limit of
       1,001. Release 1.6 fails every seed by round 16.
   * - A packet granted in advance started a cycle late in two orders at
       eight VCs: behind a packet of its own VC and a one-word packet of
       another, and as the next packet of the leaving VC while other VCs
       had new requests with no entry read (Grants).
     - serious
     - The next granted VC gives its pick to the third packet also when
       that packet is on the leaving VC. With no next grant seen, the
       leaving VC keeps its read in the cycle its tail entry returns while
       its own request waits.
     - ``advance_after_pair`` and ``advance_new_requests``, two cases each.


Review of the lookup turns at the ports
---------------------------------------

Tests driven through the ports alone, against the interface specification,
found one fault in release 1.7, brought in by the lookup turns. The repair
is in request control and is shared by both grades. The directed test fails
on release 1.7 at eight and six VCs and passes on the mended RTL at six,
seven and eight VCs with the RTL assertions on, at both periods.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix, or why none
     - Test or run
   * - Bursts of single-word packets over a full route queue, sent in a
       random order of VCs with grants one cycle late, were routed at 0.46
       to 0.48 at six to eight VCs (Throughput). A VC whose skipped header
       was refused in the cycle that its own request was chosen read on, as
       the look-ahead lets the request resume it, but kept its lookup wait.
       It was later given a turn that it did not need, and the kept slot
       held every other refused VC paused until the turn lapsed after 64
       cycles.
     - serious
     - The wait clears on resume ahead of a refusal in the same cycle, as
       the look-ahead's pause does, so a VC that reads on never waits and
       a turn goes only to a paused VC. An RTL assertion reports a header
       taken by a VC's own reads while its wait is set.
     - ``burst_turns`` (also at the end of ``allocator_latency``): four
       orders of VCs for each VC count, each sent at 16 points of the core
       period. Release 1.7 falls below 0.5 in 9 and 7 of the 64 bursts at
       eight VCs (1.111 ns and 1.0 ns, lowest 0.4652) and in 7 and 15 at
       six (lowest 0.4588). The mended RTL holds 0.5 in every burst.
