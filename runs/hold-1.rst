Hold buffers on the scan chains
===============================

Release 1.0, rebuilt from commit 6107ea2 (c442b2e with its run records) in a clone of its own, holds 9,467 cells
named by hold repair in its routed netlist and 60,789 placed cells, the same
count as the release. Two thirds of the hold buffers drive a scan input,
and 2,479 more drive another hold buffer, mostly on the way to a scan input
(``make check-hold-buffers``, which sorts each buffer by its direct load
and by the load at the end of its chain).

The chains were stitched by location after the first global placement,
before the clock tree. Neighbours on one leaf met shift hold at FF with
about 20 ps to spare, but a link between two branches of the tree saw 20 ps
or more of skew with about 5 ps of common path to take back. The chains are
now stitched again once the tree is built, in the order of a depth-first
walk through each domain's tree, nearest branch or flop first, and cut into
six chains on ``clk`` and two on ``rx_clk`` as before (1,846 flops on each
``clk`` chain, 1,196 and 1,197 on ``rx_clk``). ``make check-scan-shift``
traces and shifts all eight chains on the new netlist.

Trials
------

Every trial ran the release RTL from the tree stage to the ECO stage on one
placement. Hold buffers and placed cells are those of the routed netlist,
slack is the flow's own on extracted wires.

===== ====================================================== ======== ======= ====== ====== ================================
trial change                                                 hold     placed  setup  hold   result
                                                             buffers  cells   (ps)   (ps)
===== ====================================================== ======== ======= ====== ====== ================================
A     tree order, delay cells HB1 to HB4, input registers    1,762    52,917  +25.0  +10.3  4 slew misses left (HB1 before
      one stage early, hold repaired at every stage                                         the route tables' write data)
B     A without hold repair on the global routes             1,189    52,344  +23.8  +7.7   13 slew misses, the same nets
C     B without HB1xp67                                      1,111    52,269  +19.7  +5.6   7 slew misses (HB2xp67 there)
D     C, a delay cell at a memory pin made a buffer          1,418    52,604  +28.4  +5.4   clean
E     D with the input registers on their leaves             1,479    52,779  +31.5  +9.6   clean
F     C, only a delay cell that drives several loads with    1,280    52,477  +29.0  +6.3   clean
      a memory among them made a buffer
G     F with the input registers on their leaves (taken)     1,336    52,636  +28.5  +9.1   clean
===== ====================================================== ======== ======= ====== ====== ================================

* Hold repair on the global routes' estimate added about 700 buffers in A,
  and on the extracted wires the paths it had touched met hold with 10 to
  30 ps more than the 5 ps margin. Hold is now repaired after the tree and
  in the ECO stage only.
* The delay cells drive weakly. Before the write data of the three route
  tables, which one net carries to all three, the extracted wires gave an
  HB1xp67 or HB2xp67 up to 484 ps of slew against 320 ps, which the
  estimates had not shown. HB1xp67 gives no more delay than a BUFx2 and is
  no longer used. A delay cell that would drive several loads with a memory
  among them is turned into a BUFx4, and hold repair runs again for what
  that leaves short.
* Clocking the registers of the link, credit bus and grant inputs from the
  net above their leaf saved about 60 hold buffers (F against G). In A it
  hung the credit bus registers on a net of 55 loads, and a sign-off run of
  ``slack``, ``clocks`` and ``electrical`` on that layout failed clock-pin
  slew at TT: 95.2 ps at ``u_route.u_tracker.bus_level[25]``, 26 pins over
  60 ps. The registers stay on their leaves.

Hold buffers by class
---------------------

=================== ============= =========== ============ ===========
class               release 1.0   release 1.0 trial G      trial G
                    direct load   chain end   direct load  chain end
=================== ============= =========== ============ ===========
scan input (SI)     6,250         7,429       98           103
flop D              442           1,277       470          670
another hold buffer 2,479         \-          467          \-
memory pin          163           485         245          499
logic               111           266         51           64
several classes     22            10          5            0
total               9,467                     1,336
=================== ============= =========== ============ ===========

Most of what is left guards the memory inputs, which need 55 ps of hold with
the derate, and the inputs, whose budget lets data change at the registers'
mean clock arrival. In trial G 294 HB2xp67, 240 HB3xp67 and 204 HB4xp67 cells
stand among 598 buffers.

Power
-----

Sign-off's power at the workload, TT: 62.3 mW in release 1.0 and 61.7 mW
on trial G (``signoff run --only power`` on that build), of which the
memories' share rests on their typical-only views, so both are estimates.
The buffers on the scan inputs toggled with their flops, but they were
small, and the saving is 1%.

Not run on the trials: the rest of sign-off, the hand-off views and the
other own checks. The release record gives the signed-off figures.
