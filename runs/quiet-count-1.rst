quiet-count-1: the link quiet count at 1.0 GHz
==============================================

The 1.0 GHz grade's record run (release-1.4) failed the bench's long link
run: 48 mismatches, the first a header on VC 4 with nothing buffered, then
credits that no word had earned. The run holds a 256 ns link round trip and
resets the receive side and then the core::

    NOTE: long link: round trip 256.0 ns, credit_ready low for 256 and 262 cycles
    NOTE: long link: 317 old words dropped, 311 of them after a reset ended, the last 255.8 ns after a fall

Header decode keeps ``credit_ready`` low for 256 core cycles after each
fall (``QUIET_LAST`` 255 on an 8-bit count). At 900 MHz that is 284 ns, the
specified round trip of 256 ns and 28 ns for the block's input register,
FIFO and synchronizer. At 1.0 GHz it is 256 ns, so the last words that the
upstream sent before it saw the fall reach header decode after the rise and
are taken as new ones. The same run fails in both gate-level netlists, and
coverage and mutants, which need every run to pass first, stop on it.

Fix tried
---------

We raised the count to 284 cycles (``QUIET_LAST`` 283 on a 9-bit count),
at least 284 ns in both grades, and ran the sign-off bench of both grades
on it (``make bench`` and ``make bench GRADE=1000mhz``, ``--only
lock,design,bench,coverage,mutants``): bench 16 of 16, coverage 5 of 5 and
mutants 2 of 2 in both. At 1.0 GHz mutants 2 and 25 survived besides 4, 19
and 104.

Both grades were then built through the ECO stage from the new netlist
(working tree of commit 81101f1 with the change):

=============================== ============== ============== ============== ==============
figure                          900 MHz, 1.4   900 MHz, count 1.0 GHz, 1.4   1.0 GHz, count
=============================== ============== ============== ============== ==============
synthesized cells (synthesis)   49,939         49,999         50,202         50,090
placed instances, taps included 59,028         59,630         59,660         59,864
setup repair at placement       +285, -280     +478, -363     +260, -122     +304, -90
hold buffers after the tree     1,022          893            937            954
capture registers to the mean   -10.4 ps       -3.4 ps        -4.0 ps        -3.7 ps
link inputs, ECO, flow timing   +15.6 ps       +6.8 ps        +16.2 ps       +22.9 ps
link inputs under 14 ps, ECO    0              243            0              0
hold buffers added in ECO       284            187            0              378
placed cells after ECO          56,400         56,938         56,540         56,841
=============================== ============== ============== ============== ==============

A change of some 60 synthesized cells moved the timing-driven placement
and its repair by several hundred cells, and both grades ended over the
goal of 56,578 placed cells. The 900 MHz grade's tree also hung its
capture registers later, like the 1.0 GHz grade's, and its link inputs fell
to +6.8 ps with the lift off in that grade. We stopped after this one
attempt and kept release 1.3's RTL for release 1.4, with the failing runs
on ``tb/pending``.

In the 900 MHz grade the placed database held 602 more cells than
release 1.4's. Counted by master against release 1.4's ``place.def``, most
of them are inverters (INVx1 LVT +286, INVx2 LVT +113, BUFx3 LVT +111, with
RVT gates traded for LVT ones), which the placement stage's setup repair
adds when it rebuilds cones of logic: it ran eleven rounds with four
rebuilds, against five rounds and one rebuild for release 1.4, and kept
going after the worst slack passed +25 ps.

Next
----

The count of 284 cycles stands as the fix. Closing both grades on it needs
the placed cells brought back under the goal, where the ECO stage's hold
padding (187 and 378 buffers for a few failing endpoints here) and the
placement repair's rebuilt logic are the largest parts, and the lift of
the capture leaves decided by the tree that each build gets rather than
set by grade.
