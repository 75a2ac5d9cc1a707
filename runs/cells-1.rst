cells-1: placed cells back under the goal
==========================================

Release 1.5 placed 56,934 cells in the 900 MHz grade and 58,352 in the
1.0 GHz grade, against the goal of 56,578. We counted the routed databases'
cells by the stage that made them:

================================== ============== ==============
cells of the routed database       900 MHz, 1.5   1.0 GHz, 1.5
================================== ============== ==============
synthesized logic and registers    49,701         50,579
buffers kept from global placement 3,847          4,234
and placement repair
logic rebuilt by setup repair      292            723
scan enable tree                   783            949
clock tree                         807            793
hold buffers                       820            937
spare cells                        578            578
================================== ============== ==============

The rows leave out some 270 other cells in each grade (clock gates, tie
cells and port buffers).

The largest part came from timing-driven global placement, which keeps the
buffers of its own repair passes, and the scan enable tree had grown from
654 buffers at stitching to 783 and 949 once those passes buffered its nets
too.

Changes
-------

* Global placement runs with ``-keep_resize_below_overflow 0``
  (``placement_keeps_buffers`` in ``flow/settings.tcl``), so it leaves the
  netlist alone. ``repair_design`` and ``repair_timing`` at the placement
  stage then buffer only nets that break a limit and paths that miss. Before
  that repair the worst setup slack is -309 ps, against about -10 ps with
  the placer's buffers, and the repair closes it.
* The scan enable is held constant in every mode that is timed, so its tree
  only has to meet slew and load limits. A BUFx6f now drives 48 enables
  where a BUFx4f drove 24: 321 buffers in two levels.
* A global route that leaves a few tracks over is tried with every reserve
  0.05 lower and then 0.10 lower. The 900 MHz grade's route of the final RTL
  left one horizontal track over in one gcell at 0.05 and routed at 0.10,
  with no violation from the detailed router.

Results
-------

Each layout ran through the ECO stage at four threads. Slacks are the
flow's own, except in the last two rows, which are sign-off's.

====================================== =========== =========== =========== ===========
run                                    900 MHz     1.0 GHz     setup, ps   hold, ps
====================================== =========== =========== =========== ===========
release 1.5 (24121c0)                  56,934      58,352      +18.5,      +5.2,
                                                               +24.7       +5.4
1.5 RTL, placer keeps no buffers       56,727      not run     +34.0       +5.2
1.5 RTL, and enable tree of 48         56,252      57,248      +22.2,      +5.4,
                                                               +30.1       +5.7
1.5 RTL, 1.0 GHz grade from the        n/a         stopped     n/a         n/a
900 MHz netlist                                    (overflow)
final RTL (peek, 284-cycle count)      56,185      56,452      +29.1,      +5.3,
                                                               +32.3       +5.2
and enable tree sized for slew,        56,181      56,334      +33.3,      +3.5,
test_mode nets repaired (sign-off)                             +28.1       +1.9
and capture leaves lifted in the       56,180      56,334      +52.6,      +2.9,
900 MHz grade (record runs, sign-off)                          +28.1       +1.9
====================================== =========== =========== =========== ===========

The final RTL's routed databases hold, in the same order as the first
table: 50,138 and 50,077 synthesized cells, 2,561 and 2,381 repair buffers,
625 and 886 cells of rebuilt logic, 321 enable buffers in each, 875 and
879 clock buffers, 845 and 1,088 hold buffers and the 578 spares.

Synthesis draws its cells anew with any change of the RTL. The 900 MHz
grade mapped 50,990 cells on release 1.5's RTL and 51,126, 50,658 and
50,866 on three later versions, and the 1.0 GHz grade 52,023, 51,340 and
51,058: a spread of some 500 either way that the goal has to absorb. The
1.0 GHz grade built from the 900 MHz grade's netlist placed 616 fewer
cells after the tree, but its global route left one track over at the
lowest reserves, and we kept each grade's own synthesis.

Sign-off then found the tree of 48 loads a net too weak where the loads
spread: 48 clock-gate test enables in the 900 MHz grade and 47 buffers of
the level above in the 1.0 GHz grade reached 364 and 365 ps against
320 ps. The flops' enables stay 48 a buffer in chain order, and the clock
gates and every upper level take 16 loads a buffer, in rows of 20 um (347
buffers). The same check found an inverter of ``test_mode`` driving five
pins at 482 ps, a net that the repairs passed over because ``test_mode``
is a constant in both modes; the electrical repair now runs with that case
lifted, with the scan enable tree marked to be kept. Last, the 900 MHz
grade's link inputs reached only +2.5 ps of hold flat and -0.3 ps in the
hand-off parent design, and its capture leaves now may move up a tree
level as the 1.0 GHz grade's do (release-1.6).

Not done: the placement density (0.62) and the repair's own options were
not changed, and setup slack is spent for cells only as far as the table
shows.
