link-hold-1: hold at the link inputs
====================================

Release 1.3 left the link inputs the thinnest hold of the block: sign-off
read +2.7 ps at FF on ``link_data[59]`` (release 1.2: +8.0 ps), and the
hand-off check's parent design +0.5 ps. We traced the path, fixed it in the
flow for both grades and timed the result in sign-off runs of the new
builds, with ``--only`` (``timing`` for the 900 MHz grade, ``timing,layout``
for the 1.0 GHz grade) and an own ``--out`` each.

Cause
-----

Sign-off's path of release 1.3 at FF::

    0.1101 ^ u_ingress.u_fifo.g_entry[4].word[78]$_DFF_P_/CLK   reference, behind ICGx8DC
    0.1125 v link_data[59] (in)
    0.1438 v hold8091/Y (HB3xp67_ASAP7_75t_R)
    0.1268 ^ u_ingress.captured_data[59]$_DFF_P_/CLK            late arrival
    0.0080   clock uncertainty
    0.0063   library hold time
    0.0027   slack (MET)

The budget lets link data change at the mean ``rx_clk`` arrival, and
sign-off takes the input delay from the register nearest that mean, a FIFO
entry behind its clock gate, at its early arrival. The capture register's
late arrival lay 16.7 ps after it: its own place in the tree and the 10% of
derate between early and late on some 120 ps of tree. Against that stood
one HB3xp67 and 2.5 ps of wire. The flow's own timing of the same layout
read the path at +7.0 ps, 4.3 ps kinder than sign-off. Of the 265 link
inputs, 219 carried an HB4xp67 (+14.5 ps or more in the flow's timing) and
38 only an HB3xp67 (+6.8 to +13.8 ps).

Delay cells, both grades
------------------------

After hold repair, in the tree stage and again on the extracted wires in
the ECO stage, every link input under 14 ps in the flow's timing now takes
the next cell of the ladder HB2xp67, HB3xp67, HB4xp67 in place of its own
(``lengthen_link_hold``), so no cell is added. On release 1.3's routed
database this changed 38 cells and lifted the worst link input from +6.8 to
+14.5 ps in the flow's timing.

The 900 MHz grade's build changed 39 cells in the tree stage. Its ECO stage
found no link input under the margin, and its routed layout reads:

========================== ============ ============
figure                     release 1.3  this build
========================== ============ ============
worst link input, flow     +6.8 ps      +15.6 ps
worst link input, sign-off +2.7 ps      +9.3 ps
worst hold at FF, sign-off +2.7 ps      +9.5 ps
setup at SS, sign-off      +48.1 ps     +52.5 ps
placed cells               56,393       56,400
========================== ============ ============

Sign-off's worst link paths are ``link_data[212]``, ``[171]`` and
``[223]`` at +9.3 and +9.4 ps, each through an HB4xp67.

Capture leaves, 1.0 GHz grade
-----------------------------

The 1.0 GHz grade's first build with the delay cells ended with 229 link
inputs under the margin in the ECO stage and the worst at +6.5 ps in the
flow's timing, about +2 ps in sign-off's terms, although every one of them
already had an HB4xp67. Its tree hung the capture registers two levels
deeper than the 900 MHz grade's::

    ^ clkbuf_0_rx_clk, clkbuf_leaf_0_rx_clk, clkbuf_2_4_0_rx_clk,
      clkbuf_3_4_0_rx_clk, clkbuf_4_6_0_rx_clk, clkbuf_5_8_0_rx_clk,
      clkbuf_6_10__f_rx_clk, clkbuf_leaf_24_rx_clk
    0.1425 ^ u_ingress.captured_data[131]$_DFF_P_/CLK        late, FF
    0.1196 ^ u_ingress.u_fifo.g_entry[4].word[12]$_DFF_P_/CLK reference, early

Their mean arrival still lay 4.0 ps before the domain's (10.4 ps in the
900 MHz grade), so the spread, not the mean, set the hold. A second delay
cell on each short input would have taken more cells than the goal leaves.

Where a link input is still under the margin after the delay cells, the
tree stage now moves every capture leaf buffer up to the net above its
parent and removes a parent left without loads, one level at most
(``lift_link_capture_leaves``, ``link_capture_levels`` 1 in
``flow/grade_1000mhz.tcl``), and runs hold repair again. It lifted 23
leaves and removed 11 clock buffers:

============================== ================ ================
figure, 1.0 GHz grade          before the lift  after the lift
============================== ================ ================
worst link input, tree stage   +9.4 ps          +18.9 ps
worst link input, ECO stage    +6.5 ps          +16.2 ps
link inputs under 14 ps, ECO   229              0
worst link input, sign-off     \-               +15.6 ps
parent design, link hold FF    \-               +13.2 ps
placed cells                   56,665           56,540
============================== ================ ================

The sign-off figure is the flat interface timing
(``scripts/flat_interface_timing.tcl``) on that run's own netlist and FF
parasitics, since the link was not among the ten worst hold paths that
sign-off lists. The same timing of the 900 MHz grade's run gave +9.35 ps,
as sign-off's report did. In the 1.0 GHz grade's run sign-off's worst hold
at FF was +5.4 ps (``scan_in[0]``) and setup at SS +34.5 ps.

Lift in the 900 MHz grade
-------------------------

The first build of the lift ran it in both grades. In the 900 MHz grade it
lifted 14 leaves at +9.0 ps, but the paths from the capture registers into
the FIFO entries then fell to +2.9 ps, the second hold repair added 110
buffers, and the routed layout held 1,557 hold buffers (bound 1,500) and
56,602 placed cells (goal 56,578). That grade therefore keeps its leaves
(``link_capture_levels`` 0), and its delay cells alone give the +9.3 ps
above.

Not checked here
----------------

The figures come from ``--only`` runs on local builds of the flow at
commits 6db18cb and 81101f1; the record runs of both grades give the
release's figures (release-1.4).
