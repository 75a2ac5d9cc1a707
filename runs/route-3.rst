Layout of the route queue change
================================

The route queue grew to ``R - 1`` headers, the sideband write buffer to
``R + 3`` entries, and each VC keeps a routed packet beside its request
candidate. The outline stayed as frozen. The integration trial ran the
flow on the merged RTL of commit 4c495ab with ad15ca5 (the per-VC
candidates) and the testbench of the time, 4 threads a stage, and a
partial sign-off on the routed layout (``--only power,ir,slack,electrical``,
then with the new testbench ``--only design,bench,power,ir,slack``).

============= ============ ============ ========== ========== =========================
stage         setup WNS    setup TNS    hold WNS   cells      other
============= ============ ============ ========== ========== =========================
synthesis     -42 (est.)   n/a          n/a        46,256     area 10,931.0 um2, 13,477 registers
floorplan     n/a          n/a          n/a        n/a        54.17% (48.02% at freeze)
placement     -475.4 ps    -917.8 ps    not run    55,050     first try, see below
placement     +65.8 ps     0            not run    54,587     61.7% after placement
clock tree    +1.2 ps      0            +5.4 ps    58,561     7,380 hold buffers
routed        +36.2 ps     0            +1.4 ps    59,415     0 router violations, overflow 0
============= ============ ============ ========== ========== =========================

Slack here is the flow's own. Synthesis counts 5,300 more cells and 2,041
more registers than before the change, and 8.9% more area. The synthesis
estimate misses the clock by 42 ps on the ``xbar_data`` outputs, which met
with margin after placement, as before.

Scan chains by domain
---------------------

The first placement missed setup by 475 ps on a path from a ``clk``
register to ``scan_out[6]``, which the constraints time against
``rx_clk``. The chains were split between the domains in proportion to
their flops, and with 11,080 ``clk`` flops against 2,397 ``rx_clk`` flops
that gave ``clk`` a seventh chain. The stitch now takes a fixed six chains
on ``clk`` and two on ``rx_clk``, as the constraints and the plan say
(1,846 and 1,197 flops a chain). Placement then gave +65.8 ps.

Hold at a scan input
--------------------

Sign-off on the routed layout failed hold at FF by 3.1 ps on
``scan_in[4]`` into the first flop of chain 4, in ``func`` and ``shift``::

    fail hold/func/FF: -0.00312 ns (at least 0), scan_in[4] to
      u_buffer.u_grant.g_vc[0].entry[1][3]$_DFFE_PP_/SI; 1 of 27619 endpoints miss

The flow saw the path pass, since sign-off takes the reference register of
the port budgets at each corner on its own. The ECO stage now repairs every
hold endpoint within 5 ps of failing in the flow's view, not only those
that fail (``eco_hold_margin``). On the same routed database it repaired 2
endpoints and left the flow's hold at +6.6 ps, and sign-off's slack check
then passed at every corner.

Static drop
-----------

Sign-off's drop on the routed layout was 2.93% on VDD and 2.99% on VSS with
the new workload run (20.9 mV), against 3% a rail. The drop forms one dome
over the middle of the core, 19 to 21 mV from x = 40 to 80 um and y = 60 to
140 um, far from the strap ends at the die edge. We tried a denser grid on
the same RTL, judged at global route:

================================================ ====================================
change                                           result
================================================ ====================================
M6 and M7 pitch 5.568 um                         pdn stage: 25.2% of the M6 tracks, over
M6 and M7 pitch 5.696 um, M5 straps 0.408 um     global route: 29 tracks of overflow at
                                                 the west side of the data memories
================================================ ====================================

The M6 and M7 share leaves about 1% of conductance, and wider M5 straps
take the tracks that the memory column's pins need, so the grid stays as it
was. The drop is an estimate, since the memories' power comes from their
typical-only views.

Global route over the memories
------------------------------

A trial with the credit output registers moved to their pins overflowed
three M6 edges by one track each over the data memories, where the
straps leave one track in a gcell. M6 and M7 now keep 15% of their tracks
for detailed routing at global route instead of 25%, since the straps
already block their share, and that trial then routed with no overflow.
Moving the registers did not help the timing model of ``credit_ready``
(below), so it was taken back.

Timing model of ``credit_ready``
--------------------------------

The parent design of the hand-off check timed ``credit_ready`` 15.7 ps
earlier at SS than flat timing, against a tolerance of 10 ps. Repair had
left an INVx1 driving the port through the block's own port wire, and the
model looks the delay up at the outside load alone. Every output is now
held to 60 ps of slew in both modes, so no weak driver is left at a port.
