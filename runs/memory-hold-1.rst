memory-hold-1: hold buffers in front of the memories after routing
==================================================================

The first layouts of the RTL of 810122b, made with the flow of release 1.7
in the working builds, ended at 56,236 placed cells in the 900 MHz grade
and 56,611 in the 1.0 GHz grade, 33 over the goal of 56,578. A rebuild of
release 1.7's 1.0 GHz grade (e2ce2f3) in the same way gave its recorded
56,548, so the count and the flow repeat. Synthesis gave 51,906 cells
by sign-off's count against 51,864 for release 1.7, and the layout added
4,705 against 4,684.
By cell names, the 1.0 GHz layout had 904 hold buffers against 649 in
release 1.7, offset in part by fewer buffers from repair.

Cause
-----

The memories' inputs need 55 ps of hold, and hold repair pads them at the
clock tree stage on wires that placement estimates. The routed timing
(both corners, the stage's extracted wires) shows that most of that padding
is not needed once the wires are routed:

====================================== ============ ============ ============
hold buffers on memory input paths     e2ce2f3      810122b      810122b
                                       1.0 GHz      1.0 GHz      900 MHz
====================================== ============ ============ ============
memory input pins                      502          502          502
hold buffers on their paths            235          517          432
of them on paths with hold slack       198          483          410
over 20 ps
====================================== ============ ============ ============

In the 1.0 GHz layout of 810122b the write data of the data memories, sent
by ``u_decode.stage3_data``, kept two to four buffer pins per path and 22
to 37 ps of hold slack, where release 1.7's layout had none and about
10 ps. The pins closest to the margin are the same in both, at +5.3 ps.

Fix
---

Commit 83f5bc9 adds a step to the ECO stage. Each hold buffer whose loads
are memory pins, directly or through further hold buffers, is taken out
where every such pin's hold slack, less the delays of this buffer and of
those already taken, stays at 12 ps or more (the ECO margin of 5 ps and
7 ps for the rejoined net's wire and the typical corner), and where the
buffer's setup slack is 50 ps or more. The delays are the routed timing's
arrival differences across the buffer. The driver that takes over the
buffer's loads only slows the path. The rejoined nets are routed again
with the ECO's other nets.

======================================== ============ ============
ECO stage on the routed databases         900 MHz      1.0 GHz
======================================== ============ ============
hold buffers taken out                    55           77
placed cells, before / after              56,236 /     56,611 /
                                          56,181       56,534
router violations after                   0            0
hold endpoints under 5 ps after           0            0
worst hold, flow's timing                 +5.1 ps      +5.3 ps
======================================== ============ ============

Sign-off's ``slack``, ``electrical``, ``placement`` and ``routing`` checks
passed on both rebuilt layouts, with setup +50.4 and +38.3 ps and hold
+2.6 and +3.0 ps, the same as before the step. Most padded paths keep
their buffers, since one delay cell takes more than the slack above the
threshold; a smaller cell in its place was not tried.
