The project's own checks on the first routed layout
===================================================

``make checks`` ran on the layout of route-1 (commit 21b622b), with the final
netlist (``eco.v``) for the netlist simulations.

.. code-block:: text

   PASS shift chain 0: 256 of 256 bits after 1396 shifts, true
   PASS shift chain 6: 256 of 256 bits after 1196 shifts, true
   PASS trace scan flops on chains: 10772 of 10772
   PASS netlist xbar_valid: known in all 3177 cycles
   PASS SLVT share: 0.00% (0 of 49001 cells, LVT 12734, RVT 36267)
   PASS grid share M6: 23.9% of 2877 tracks (VDD 11.9%, VSS 11.9%)
   PASS grid share M7: 23.5% of 1824 tracks (VDD 11.5%, VSS 12.1%)
   PASS layers above M7: no shape on M8, M9, V7, V8, V9
   FAIL layers the kit names: layer 26 (26/0): 1 shape
   PASS clock clk slow: 8391 sinks, 452 buffers, insertion 224.6 to 303.6 ps, skew 79.0 ps
   PASS clock rx_clk slow: 2397 sinks, 154 buffers, insertion 186.2 to 192.3 ps, skew 6.1 ps

Every scan chain shifted through in both domains (six chains on ``clk`` of
1,396 or 1,397 flops, two on ``rx_clk`` of 1,196 and 1,197), and no control
output was unknown after reset in the RTL or in the final netlist. The skew
here is over all sinks of the tree, gated branches included; sign-off's
figure at the port registers is 38.3 ps.

The one failure was a shape on GDS layer 26: the GDS merge had drawn the
receive domain's placement fence. The merge now leaves fences out, and the
check passed on a GDS streamed again from the same DEF:

.. code-block:: text

   PASS layers above M7: no shape on M8, M9, V7, V8, V9 (GDS 75, 80, 85, 90, 95) in iport
   PASS layers the kit names: all 39 layers with shapes

Each check was also seen to fail once on a bad input (``make checks-test``):
a broken chain, a control register without its reset, every third cell in
SLVT, doubled straps, an M8 shape, and a database with no clock tree.
