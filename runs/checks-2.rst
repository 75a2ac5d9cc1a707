Own checks on a layout built before release 1.0
===============================================

Both checks ran on one layout, whose synthesis gave 46,277 cells (the RTL
before e6bea78) and whose ECO stage reports 59,753 placed cells. It is not
the release-1.0 layout (46,537 synthesized and 60,789 placed cells), which
was not rebuilt for this run. The flow was not run again, and the other own
checks and the sign-off command were not run.

Clock trees
-----------

``make check-clocks`` timed the routed database (``eco.odb``) with wires
estimated from placement, because nothing set a SPEF for it. Its worst
clock slew came from memory clock pins, where the estimate read 130.2 ps at
SS (``u_route.u_lookup.table_dimension[2].u_table.u_sram/clk``) and a
one-off timing query with the extracted wires read 96.1 ps at the worst
memory (``u_buffer.g_data[2].u_data.u_sram/clk``).

The check now reads the SPEF that the flow writes beside a routed database
and fails when it is missing. It also fails when any driver on the trees has
no wires in that SPEF. A database without routing is still timed on the
estimate. The limits are unchanged. The table header and a line of its own
name the parasitics read:

.. code-block:: text

   PASS clock clk slow: 11088 sinks, 616 buffers, insertion 209.2 to 283.4 ps, skew 74.2 ps, slew up to 96.1 ps
   PASS clock rx_clk slow: 2397 sinks, 201 buffers, insertion 226.0 to 240.4 ps, skew 14.4 ps, slew up to 34.2 ps
   PASS clock parasitics slow: all 1005 tree drivers annotated from build/flow/eco.spef
   PASS clock clk fast: 11088 sinks, 616 buffers, insertion 126.0 to 170.9 ps, skew 44.8 ps, slew up to 68.2 ps
   PASS clock rx_clk fast: 2397 sinks, 201 buffers, insertion 135.5 to 148.4 ps, skew 12.8 ps, slew up to 22.8 ps
   PASS clock parasitics fast: all 1005 tree drivers annotated from build/flow/eco.spef

======= ====== ====================== ===================== ================ ===============
clock   corner insertion (ps), before insertion (ps), after skew before/after slew max before/after
======= ====== ====================== ===================== ================ ===============
clk     SS     227.8 to 321.3         209.2 to 283.4        93.5 / 74.2      130.2 / 96.1
rx_clk  SS     244.2 to 251.9         226.0 to 240.4        7.7 / 14.4       37.3 / 34.2
clk     FF     141.5 to 205.6         126.0 to 170.9        64.1 / 44.8      113.1 / 68.2
rx_clk  FF     146.4 to 158.7         135.5 to 148.4        12.3 / 12.8      26.2 / 22.8
======= ====== ====================== ===================== ================ ===============

Mean slew hardly moved (27.6 to 27.3 ps for ``clk`` at SS). The skew here
is over every sink, memories and gated branches included.

``make check-clocks-test`` failed, as it must, on the placed database (no
clock tree), on the routed database linked into a folder without its SPEF,
and on the same database beside a copy of its SPEF without every second net
(412 of 1005 tree drivers unannotated).

Hold buffers
------------

``make check-hold-buffers`` is new. It reads the routed netlist
(``eco.v``), takes every instance named ``hold<N>``, which is how the
repair in the clock tree, routing and ECO stages names its buffers, and
sorts each by what its output drives and by where its chain of hold buffers
ends. It fails, with the target of 1,500:

.. code-block:: text

   class        BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R             total         chain end
   scan SI                   4741              1164              5905              6850
   flop D                     273               262               535              1537
   hold buffer               1189              1160              2349                 0
   macro pin                  145                34               179               454
   output port                  0                 0                 0                 0
   logic                       75                42               117               251
   mixed                       21                 0                21                14
   no load                      0                 0                 0                 0
   total                     6444              2662              9106              9106

   hold_buffers 9106
   placed_cells 59753
   macros 8
   The hold buffers form 6740 chains of up to 8 in series.
   The placed cells leave out 0 fill, tap and decap cells.
   FAIL hold buffers: 9106 in 59753 placed cells, above the limit of 1500

The placed cell count leaves out fill, tap and decap cells and equals the
ECO stage's own figure. The hold buffers take 741.5 um2, 8.1% of the
9,167.4 um2 of cells that the ECO stage reports. Three quarters of them
(6,850) lie on chains that end at a scan input, so the paths from one scan
flop to the next are where fewer buffers would gain most. The memory pins
take 454, mostly write data (``wd_in``). route-1 saw 6,448 hold buffers with
every flop in LVT, against about 2,700 when repair could turn flops into RVT.

``make check-hold-buffers-test`` failed, as it must, on a small netlist of
six hold buffers against a limit of four, on that netlist cut short, and on
a copy with one buffer connected by order.

The bad input is not planted by the sign-off ``faults`` check, since the
routed netlist fails the check as it stands.
