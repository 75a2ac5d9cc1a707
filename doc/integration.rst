Integration of the input port
=============================

``iport`` is one input port of the 64-port HyperX switch, hardened as one
flat block and placed 64 times. It is built for the seven-layer stack
(ASAP7 without M8 and M9) in two speed grades, with the core clock at
900 MHz and at 1.0 GHz at the slow corner. These notes give what the switch
needs to place, feed, clock, reset and test the
copies. What is seen at the ports is specified in the interface
specification (Interface of the input port), and the floorplan, grid and
clock trees are derived in the plan (Input port plan).

Speed grades
------------

The block comes in two grades, with the core clock at 900 MHz and at
1.0 GHz at the slow corner. Both are built from the same RTL, constraints,
flow and frozen abstract; ``make`` and ``make signoff`` build the 900 MHz
grade into ``build/``, and ``GRADE=1000mhz`` builds the 1.0 GHz grade into
``build-1000mhz/``, each with its own hand-off views in ``flow/handoff/``
of its build folder. The switch chooses one grade for all 64 copies.

These are the same in both grades:

* The abstract: outline, pins, their layers and their order along each
  edge, supply pins and obstructions. Sign-off's ``frozen`` check holds
  both grades to release 1.1's abstract (``flow/iport_pins.def``), so a
  switch laid out for one grade takes the other without a change of its
  floorplan.
* The receive clock at 781.25 MHz, every port budget in picoseconds, the
  driving cells and loads, the scan chains and the shift mode at 100 MHz.
* The spare cells (34 clusters of 17, the same mix and placement rule) and
  the metal-only change procedure of section Spare cells and metal-only
  changes. The clusters stand in the same places only where the logic
  around them places alike, so each grade has its own cluster table
  (``make spare-table GRADE=...``).

These differ:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - 900 MHz grade
     - 1.0 GHz grade
   * - constraints
     - ``iport.sdc``: core period 1,111 ps, crossings and resets bounded
       to 1,111 ps, scan ports 333 ps
     - ``iport.sdc`` with the grade's file ahead: 1,000 ps, 1,000 ps,
       300 ps
   * - timing models
     - ``iport_SS.lib``, ``iport_TT.lib``, ``iport_FF.lib`` of the grade's
       own layout
     - the same files of the grade's layout; use only the grade's
       models with the grade's constraints
   * - power at the workload, TT
     - 63.3 mW, 47.0 mW of it in the memories
     - 68.2 mW, 51.1 mW of it in the memories
   * - static drop of the block, VDD and VSS
     - 2.20% and 2.14%
     - 2.42% and 2.35%, so the switch's 0.5% asks a stiffer grid (section
       Power)
   * - SLVT cells
     - none
     - 398 of 56,548 (0.70%), logic cells on setup paths only
   * - hold at the link inputs, FF
     - +14.6 ps in the flat timing of sign-off's parasitics, +12.1 ps in the
       parent design
     - +18.6 ps in the flat timing, +17.9 ps in the parent design
   * - worst setup at SS
     - +59.4 ps, from request control to the sideband memory's read
       address
     - +43.0 ps, from ``alloc_grant_valid`` to the grant register, within
       the port budget
   * - spare clusters
     - ``doc/spares.rst``
     - ``doc/spares_1000mhz.rst``: the same 34 clusters of 17, placed by
       the same rule around this grade's registers

Both grades of release 1.7 are signed off. In both, the capture registers'
clock leaves of the link inputs hang one tree level higher than the tree
builder put them, which the flow does whenever a link input misses its
hold margin.

Views
-----

``make handoff`` builds every view from the database of the ECO stage into
``build/flow/handoff/``, and ``make handoff GRADE=1000mhz`` builds the
1.0 GHz grade's into ``build-1000mhz/flow/handoff/`` (section Speed
grades).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - notes
   * - abstract
     - ``iport.lef``
     - pins, supply pins at the strap ends, M1 to M7 obstructed over the
       whole outline
   * - timing models
     - ``iport_SS.lib``, ``iport_TT.lib``, ``iport_FF.lib``
     - functional mode, one corner a session, with the routed wires
   * - layout
     - ``iport.gds``
     - merged with the kit's cell layouts, memories as empty cells
   * - netlist
     - ``iport.v``
     - final netlist with scan, flat
   * - parasitics
     - ``iport.spef``
     - one extraction for every corner
   * - functional constraints
     - ``iport.sdc``
     - as sign-off reads them, driving cells included
   * - shift constraints
     - ``iport_shift.sdc``
     - scan shift at 100 MHz
   * - technology set-up
     - ``scripts/derive_stack.tcl``
     - builds the seven-layer stack from the kit (``make platform``)

Each timing model is written in a session that has loaded only its own
corner, because with several corners loaded every model gets the
slow corner's clock-to-output. The models are written from a copy of the
functional constraints without ``set_driving_cell`` (``func.sdc`` in the
same folder), since a driving cell on a clock port would add its delay to
every arc. The abstract is written in the slow session. A last session
checks that the abstract holds both supplies and that every model has
exactly the abstract's signal pins.

The memories have project views with typical timing only and no layout.
Every figure that rests on them is an estimate: the block's internal slack
through the memories, its power (63.3 mW at TT with the workload in the
900 MHz grade and 68.2 mW in the 1.0 GHz grade, release 1.7) and its
static drop. The port paths themselves
start and end at flops, so the models' arcs do not pass through a memory.
The GDS holds the three memory masters as empty cells, which the chip's
merge must fill once layouts exist.

Placement
---------

The block is placed in R0 only. The abstract declares no symmetry, and a
mirrored copy would put the link on the east edge or the credit bus on the
south, against the switch's data flow. The block's rows, sites and the
tracks of M2 to M7 start from its origin as in the derived stack, so the
origin must lie on a grid of 1.728 um in x (the least common multiple of the
0.054 um site and the 0.036, 0.048 and 0.064 um vertical pitches) and
8.64 um in y (the 0.27 um row and the 0.036, 0.048 and 0.064 um horizontal
pitches), with the top's tracks made by the same script.

The abstract obstructs M1 to M7 over the whole outline, so the top routes
around the copies, in channels between them. No layer above M7 may cross a
copy: the derivative has no M8 or M9, and the chip must not gain a shape
above M7 over the block in any flow that still knows those layers.

Pins
----

Signal pins stand on M4 on the west and east edges and on M5 on the north
and south edges, two tracks apart at least. The table below comes from the
abstract of commit 9c10839 (release 1.1), and regenerated from the
abstracts of release 1.2 (commit b4e36f0), release 1.3 (commit 9c67654)
and both grades of release 1.4 it is the same; sign-off's ``frozen``
check holds both grades of releases 1.5 and 1.6 to it. With the memories moved in
release 1.1 the pins stand up to about 30 um along their edges from where
release 1.0 had them, each on the same edge and layer, so a switch built on
release 1.0 must take the new abstract. From then on the outline and every
pin stay as release 1.1 has them: the pins stage places each pin from
``flow/iport_pins.def``, which ``make pin-start`` wrote from release 1.1's
routed database, and sign-off's ``frozen`` check holds the pin shapes, their
order along each edge and the outline to that file. A switch laid out
around release 1.1's abstract needs no change for later releases.

.. include:: pins.rst

Power
-----

The block draws its supply through the ends of its own straps, 1.0 um deep
into the outline. The M6 straps end in pins on the west and east edges and
the M7 straps on the north and south edges, 0.544 um wide, with one VDD and
one VSS strap every 5.76 um: VSS at 4.560 + 5.76k um and VDD at
7.440 + 5.76k um from the block's origin, along each edge. The top must
continue its own M6 and M7 straps onto these pins on all four edges, at the
same positions and width. Sign-off feeds the block at every pin, so a pin
left unfed raises the drop above the figures below.

The specification's 3% of static drop a rail is for the whole path from
the switch's supply to the cells, and the drops of the levels add. It is
shared out as follows:

================================== ================ ==================
part of the path                   limit a rail     at 0.7 V (TT)
================================== ================ ==================
switch, supply to the block's pins 0.5%             3.5 mV
block, its pins to its cells       2.5%             17.5 mV
================================== ================ ==================

The switch must keep to its share at every supply pin of every copy,
with all 64 copies drawing. At the workload a copy of the 900 MHz grade
draws about 90 mA a rail (62.9 mW at 0.7 V) and one of the 1.0 GHz
grade about 97 mA (67.6 mW), so 64 copies draw about 5.8 A
and 6.2 A a rail. A part of the switch's grid that carries every copy's
current must therefore stay under about 0.61 mOhm with the 900 MHz
grade and 0.57 mOhm with the 1.0 GHz grade, and the path that carries
one copy's current alone, from there to the pins of one rail taken
together, under about 39 and 36 mOhm. Each pin carries about
1 mA, which spends the whole 3.5 mV in some 5 um of a 0.544 um M7 strap,
so the switch's straps must reach every pin from the channels between the
copies with little length of their own.

With the workload's activity at TT and every pin fed, the block's own drop
is 2.20% on VDD (15.4 mV) and 2.14% on VSS (15.0 mV) in the 900 MHz
grade and 2.42% on VDD (16.9 mV) and 2.35% on VSS (16.4 mV) in the 1.0 GHz
grade, from the record runs of release 1.7 (runs/release-1.7.rst; release
1.6: 2.17% and 2.38% on VDD). It is an estimate, since the memories' power comes from their
typical-only views.

Clocks and timing
-----------------

``clk`` (900 MHz or 1.0 GHz by grade, pin in the middle of the south edge) and ``rx_clk``
(781.25 MHz, pin in the middle of the west edge) each drive a tree inside
the block. ``rx_clk`` is asynchronous to ``clk``: the top must not time
paths between them, and every crossing is bounded inside the block. The
top's tree must balance its registers against the block's, whose mean clock
arrival, from the block's clock pin driven by the budget's driving cell, is
given below.

========== ========== ========== ========== =======================
clock      grade      SS         FF         skew at port registers
========== ========== ========== ========== =======================
``clk``    900 MHz    236.1 ps   142.3 ps   22.2 ps
``rx_clk`` 900 MHz    213.5 ps   130.9 ps
``clk``    1.0 GHz    227.3 ps   135.0 ps   22.0 ps
``rx_clk`` 1.0 GHz    165.3 ps   101.0 ps
========== ========== ========== ========== =======================

The arrivals are the mean clock arrivals at the registers and the skew the
worst at the port registers of both clocks and all corners (limit 5% of
the core period), from the record runs of release 1.7 (run release-1.7).
Release 1.6 had 227.5 and 134.6 ps on ``clk`` and 164.1 and 101.3 ps on
``rx_clk`` in the 900 MHz grade. The arrivals move with every layout, so a
top takes them from the views of the release that it places. A top balances its registers against the grade that it
places, from that grade's timing models. The models carry the same insertion as the minimum and
maximum clock tree paths of their clock pins. A top timed with ideal
clocks gets that insertion taken off every arc, so the top must be timed
with propagated clocks.

The models' setup and hold arcs carry the block's 5% of on-chip variation,
but their clock-to-output arcs do not. The top must therefore derate the
block's delay arcs itself, as it does for the memories:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95 [get_lib_cells */iport]
   set_timing_derate -late -cell_delay 1.05 [get_lib_cells */iport]

The output arcs look their delay up at the top's external load alone,
without the block's own port wire. Behind a weak driver that made the slow
model of ``credit_ready`` 16.8 ps earlier than flat timing, so every output
is now held to 60 ps of slew, which leaves a strong driver at each port,
and the model comes within a few ps of flat timing on every interface
(Checks of the views, below).

Port budgets count from the mean clock arrival at the block's registers and
hold at every corner. The top may spend the delay below outside the block,
with the drivers and loads that the block was closed against: every input
driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 10 fF.

=============== =========== ========== =========== ===================================
interface       clock       direction  budget      pins
=============== =========== ========== =========== ===================================
link            ``rx_clk``  in         576 ps      ``link_*``
credit return   ``clk``     out        444 ps      ``credit_*``
credit bus      ``clk``     in         500 ps      ``cbus_*``
allocator       ``clk``     in, out    722 ps      ``alloc_*``
crossbar        ``clk``     out        722 ps      ``xbar_*``
scan            the chain's in, out    30% of the  ``scan_in``, ``scan_out``
                                       period
=============== =========== ========== =========== ===================================

Every hold budget is 0 ps: data may change at the mean clock arrival and
not before. The resets (``rst_n``, ``rx_rst_n``) are asynchronous and are
bounded to one core period from the pin (1,111 ps or 1,000 ps).

Resets
------

Each reset is asserted asynchronously and released inside the block in
step with its own clock, and must last at least four cycles of both clocks
while the other clock keeps running. What the ports show follows the
interface specification's section Resets:

================ ================ =================================================================
reset            domain           ports from the first core edge after it is asserted until it ends
================ ================ =================================================================
``rx_rst_n``     ``rx_clk``       ``credit_ready`` 0, link words discarded and the FIFO emptied, while
                                  buffered packets are still requested and sent on the crossbar
``rst_n``        ``clk``          ``credit_ready`` 0, ``alloc_in_reset`` 1 and every other functional
                                  output 0, with grants ignored
================ ================ =================================================================

After either reset, ``credit_ready`` stays 0 for at least 284 core cycles
(316 ns at 900 MHz, 284 ns at 1.0 GHz) from its fall. After a core reset, the allocator must drop the
port's requests and grants and close any packet that the port left open at
the crossbar while ``alloc_in_reset`` is 1, and the first request comes no
earlier than the second cycle after it falls.

Scan
----

The block has eight scan chains, each on one clock, from ``scan_in[i]`` to
``scan_out[i]``:

========== ========== ================
chains     clock      flops a chain
========== ========== ================
0 to 5     ``clk``    1,846
6 and 7    ``rx_clk`` 1,196 and 1,197
========== ========== ================

``scan_en`` at 1 selects the chains and enables every clock gate, and
``test_mode`` at 1 bypasses the reset synchronizers. Both are 0 in
functional operation, and the timing models assume so. The kit's scan flop
has an inverted output only, so the data inverts at every flop of a chain.
Shift runs at 100 MHz on both clocks, with 30% of the period as the
budget of each scan port. The eight reset synchronizer flops are not on a
chain.

Network rules
-------------

The block relies on the switch and the network to keep these rules:

* Output VC. A packet moves one VC up at every network hop, and
  ``NUM_VCS`` (8) covers the six hops of a route by destination. The
  switch sends each word on the next link on the VC that ``xbar_vc`` gives
  (interface specification, section Output VC).
* Configuration. Only the port that receives a request consumes it, so a
  network port of a remote switch is configured by a listed packet of up to
  four output ports (section Configuration).
* Link round trip. From a fall of ``credit_ready`` at the block's pin to the
  last word that the upstream sent before it saw the fall, at most 256 ns
  (section Credit flow). The link carries one word per link cycle only while
  the credit round trip is at most 20 ns on one VC and 44 ns across VCs at
  seven or eight VCs (30 ns and 48 ns at six). A longer cable costs link
  throughput, about in proportion on one VC and more for longer packets
  across VCs (section Throughput).
* Allocator. Grants of one VC come in request order, at most three granted
  packets of the port have not left, and the port's throughput holds while
  each grant comes at most three cycles after its request and after the
  tail that freed its place (sections Grants and Throughput). Slower grants
  cost throughput, not correctness.

Spare cells and metal-only changes
----------------------------------

The base layers hold 578 spare cells in 34 clusters of 17 (plan, section
Spare cells): per cluster two INVx1, one each of BUFx2, NAND2xp33,
NOR2xp33, AND2x2, OR2x2, XNOR2xp5, OAI22xp33, AOI21xp33, OAI21xp33, AO22x1,
an SDFHx1 and a DFFASRHQNx1 register and an ICGx1 clock gate, and the
cluster's TIELOx1 and TIEHIx1. Their names start with ``spare_`` (cluster
``spare_cNN_``), they are fixed, every input is tied (set and reset pins
high, all others low, clock pins included), no output drives a net, and the
registers load no clock tree and are on no scan chain. ``doc/spares.rst``
lists each cluster's box, written by ``make spare-table`` from the routed
layout. No cluster stands within 3 um of a memory, in the first 4 um of a
memory's pin channel or within 2 um of a register at a port. ``make
check-spares`` measures the spares on the routed database (counts, the
largest distance from a register of the logic to a spare of each type,
ties); its figures for the release are in the release's run record.

A change that the switch's masks can still take is made in the metal
layers only, from the release's routed database:

1. The fix is made in the RTL and synthesized, and written by hand as a
   change file against the routed netlist: the spare types it uses, its
   new nets, each new pin's net (a new net or the net on an existing pin),
   each new register's clock domain, the loads that move to a new net, and
   single existing inputs that move to another net (format in
   ``flow/metal_eco.tcl``; example ``rehearsal/change.eco``).
   Register names are the anchors, since synthesis keeps them and not the
   names of gates and nets.
2. ``make metal-eco METAL_ECO_CHANGE=FILE`` maps each new cell onto the
   free spare of its type nearest its pins, joins a new register's clock
   pin to the nearest ungated leaf of its domain's tree that clocks no port
   register, gives a used clock gate its test enable from the nearest net
   of the scan enable tree, unties the pins it uses, and routes only the
   nets whose pins changed, on M2 to M7. It stops if any cell was added,
   removed, moved or resized, if any other net's wires changed, if a
   changed net has other than one driver, if a buffer drives scan inputs
   and functional loads that the change would separate, on a router or
   antenna violation, and on a setup or hold miss at the new cells or
   moved loads; a miss is mended in the change file with a spare buffer. A
   used register keeps its scan pins tied, so it is on no chain: scan test
   can neither load nor observe it, and the change's record names it and
   the logic that only functional patterns now reach. New test patterns
   are made for the changed netlist.
3. A sign-off configuration of the change (``signoff/rehearsal.toml`` is
   the pattern) holds the layout to the release's with ``[frozen]``
   (``base_layers``, ``pins``, ``pin_order``, ``outline``) and runs
   ``rtl`` and ``equiv`` against the changed RTL, ``lvs``, ``drc``,
   ``routing``, ``slack``, ``clocks``, ``crossings`` and the bench with the
   fix's own case; the scan shift check and the spare check run on the
   changed netlist and database (``make rehearsal-signoff``). A change that
   adds a clock domain crossing needs its constraint as well, and the
   constraints then change with it.
4. The timing models are written again and the hand-off checks run on them
   after every change, since a rerouted net can move a port path.

Of the hand-off views, a metal-only change renews the GDS (metal and via
layers only), the netlist, the SPEF and the timing models, and the
constraints where it adds a crossing. The abstract, the pin table, the outline and the base layers stay
as released, so the switch's floorplan and its copies' placement need no
change. The rehearsal in ``rehearsal/`` (a change of ``ERRORS`` that the
block does not carry) went through these steps; its record is
``runs/rehearsal-1.rst``.

Checks of the views
-------------------

``make check-views`` holds the abstract to the layout and the netlist: the
same signal pins and directions as the netlist's ports, every pin shape
holding the GDS label of its name on its layer and every label on a pin,
the same outline, and no shape above M7. On the views of both grades of
release 1.7 it passes, as on those of releases 1.1 to 1.6: 633 signal
pins, 835 pin shapes with their labels, 116.748 x 184.140 um on both, and
shapes on M1 to M7 and the threshold layers only (SLVT's among them in the
1.0 GHz grade).

``make check-parent-timing`` builds a parent (``iport_pair``, written by
``scripts/make_parent.py`` from the abstract) with two copies placed side by
side in R0 and a flop outside every interface pin of both, a launch flop and
a ``BUFx4_ASAP7_75t_L`` ahead of each input and a capture flop behind 10 fF
on each output. It reads the models at SS and at FF, each in its own
session, with propagated clocks, the driving cell on the copies' clock pins
and the delay derate above. The outside flops' latencies are set so that
each interface spends exactly its budget outside the first copy, counted
from the reference register that the block's own constraints chose. The
slack of each interface, setup and hold, must not be negative and must come
within 10 ps of the flat timing of the hand-off's netlist and SPEF with the
functional constraints. The parent drives each input through a real buffer
where flat timing adds only the load-dependent part of the driving cell's
delay (2.5 ps on the link), and the model's tables are interpolated at the
parent's slews and loads, which leaves a few ps.

============= ==== ====== ====== ====== ====== ====== ====== ====== ======
..                 setup at SS          hold at SS           FF difference
------------------ -------------------- -------------------- -------------
interface     dir  parent flat   diff   parent flat   diff   setup  hold
============= ==== ====== ====== ====== ====== ====== ====== ====== ======
**900 MHz**
link          in   468.2  464.0  +4.2   41.0   42.9   -1.9   +4.5   -2.5
credit bus    in   319.0  315.2  +3.8   46.3   48.7   -2.3   +4.3   -2.3
allocator     in   134.1  130.4  +3.7   77.8   79.9   -2.1   +4.1   -2.3
allocator     out  180.4  181.0  -0.6   94.5   92.7   +1.8   +0.3   +1.9
crossbar      out  160.9  154.6  +6.3   100.7  98.5   +2.2   -1.7   +2.7
credit return out  339.1  331.2  +7.9   187.6  186.9  +0.6   -1.3   +2.9
**1.0 GHz**
link          in   500.8  497.0  +3.8   46.6   47.6   -1.0   +3.3   -0.7
credit bus    in   243.4  238.8  +4.6   33.6   36.2   -2.6   +5.0   -2.8
allocator     in   44.0   36.1   +7.9   66.6   69.3   -2.7   +3.8   -3.1
allocator     out  113.9  115.4  -1.5   88.6   85.6   +3.0   -2.0   +2.8
crossbar      out  85.4   87.0   -1.5   80.5   77.4   +3.1   -2.4   +2.9
credit return out  280.1  280.4  -0.2   124.5  117.6  +6.9   -1.6   +5.3
============= ==== ====== ====== ====== ====== ====== ====== ====== ======

Slack and differences are in ps, the parent's less the flat timing's, on
the views of the record runs of release 1.7 (run release-1.7). The check
passes in both grades: the largest difference is 7.9 ps in each (release
1.6: 5.0 and 7.9 ps). The link inputs' hold at FF is +12.1 ps in the
parent and +14.6 ps flat in the 900 MHz grade, and +17.9 ps and +18.6 ps in
the 1.0 GHz grade (release 1.6: +9.6 and +11.9 ps in the parent). The
1.0 GHz grade's allocator inputs keep +44.0 ps of setup at SS, since its
budget leaves 248 ps inside the block.
Without the delay derate every output differed by 8 to 40 ps, and before
outputs were held to 60 ps of slew the setup of ``credit_ready`` differed
by 16.8 ps. ``make check-parent-timing-test`` requires the check to fail on
a slow model whose link pins need 60 ps more setup, which it does.

Neither check covers the following:

* One SPEF serves every corner. The kit has one set of extraction rules, so
  the flow, the models and sign-off all use the same wires at SS, TT and FF.
  A kit with corner rules would need one SPEF and one model session each.
* The memories have typical views at every corner, so the models' FF and SS
  figures hold typical memory timing behind the 10% derate. The port paths
  do not pass through a memory.
* The TT model, shift mode and the scan ports are not timed in the parent,
  and the parent has no routing, so its own wires are left out.
* The models leave out exceptions with ``-through`` or ``-to``. The block's
  exceptions are the clock crossings and resets inside it, which no port
  path uses.
* The abstract has no antenna figures, and the memories are empty cells in
  the GDS, so the chip's DRC, LVS and antenna checks cannot see into them.
