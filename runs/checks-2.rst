Own checks on a layout built before release 1.0
===============================================

The clock check ran on a layout whose synthesis gave 46,277 cells (the RTL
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
