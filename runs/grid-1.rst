Static drop of 2.5% a rail
==========================

The block's own static drop must stay within 2.5% of each rail, so that
0.5% of the specification's 3% is left to the switch between its supply
and the block's pins. Release 1.0 gave 2.96% on VSS and 2.90% on VDD. The
runs below take the synthesized netlist of release 1.0 through
``make eco`` from the floorplan, 4 threads a stage, and then
``signoff run signoff/iport.toml --only power,ir -j 4``. A re-run of that
sign-off on the release build itself (ir-0) gave::

    drop/VDD  2.9257 % (at most 3), 20.5 mV at u_buffer.u_sideband.u_sram (71.464, 81.648)
    drop/VSS  2.9446 % (at most 3), 20.6 mV at u_route.u_lookup.table_dimension[2].u_table.u_sram (56.83, 130.944)

Cause
-----

The drop map of ir-0 is one dome over the route tables, the sideband
memory and the middle of the data column, 17 to 21 mV from x = 40 to
84 um and y = 64 to 136 um. The memories draw 47.0 of the 62.4 mW, three
quarters of the current, and route table 2 and the sideband memory stood
at the top of the dome. A strap of width ``w`` every ``p`` gives one net
``R p / w`` of sheet resistance: 4.0 ohm/sq on M5, 4.0 on M6 and 4.3 on M7
with sign-off's values, and 15.1 for the rails of M1 and M2. So the grid
conducts at 3.2 ohm/sq in x over the cells and 4.0 over the memories,
against 2.1 in y, and both directions carry about as much of the current
(doc/plan.rst, section Power grid).

More horizontal metal helps less than that suggests. M4 cannot run over
the memories, nor through the route tables' row, where the tables and
their pin channels fill x = 18 to 69 um, and that is where the dome
peaks. A first estimate of 20% for 0.144 um M4 straps every 2.7 um also
took no account of the rails. Besides, 0.144 um is no width of M4's width
table (0.12 and 0.216 um are).

Ideas judged at global route
----------------------------

Each idea ran through the whole flow to global route, where the route
stage stops on any overflow. For the memory moves, the flow's own drop
estimate at placement (slow corner, default activity) was no guide, so
each placed database was also analysed with the instance powers of ir-0,
sign-off's sheet resistances and feeds at the supply pins, in a session
outside the flow. That estimate counts placed cells only (57.6 to 58.2 mW)
and read 0.9 to 2.3 mV above sign-off on A and D.

== =============================== ======== =============== =============== =============
.  change                          overflow setup, hold at  drop estimate   flow estimate
                                            global route    VDD, VSS (mV)   at placement
== =============================== ======== =============== =============== =============
A  M4 straps 0.312 um every        0        +30.8, +6.7 ps  19.5, 20.0      2.60, 2.67%
   4.32 um, M5 over memories
   0.216 um
B  A, route tables by the north    1        stopped (+27.2, 17.8, 18.1      2.79, 2.89%
   edge (sideband memory moved              +5.0 ps after
   to the core middle by the old            the tree)
   rule)
C  A, sideband memory at the       1        stopped (+3.9,  18.6, 19.1      2.92, 3.00%
   column's south end                       +5.3 ps after
                                            the tree)
D  A, route tables by the north    0        +43.7, +7.1 ps  16.0, 16.9      2.93, 3.02%
   edge, sideband memory at the
   column's south end
== =============================== ======== =============== =============== =============

Slack is the flow's own, after the repair at global route. B and C each
left one track over on one gcell edge against the reserve, with free
tracks there. D needed more repair at global route (-18.4 ps before it,
1,064 cells added) and ended with more margin than A.

Grid changes on their own were tried on the placement of release 1.0 with
the same analysis (22.5 mV on VDD and 23.2 mV on VSS with the release grid)
and not run through the flow: M4 straps of 0.216 um every 2.7 um, the width
that the first estimate allowed, 21.0 and 21.5 mV; those of A, 20.3 and
20.8 mV; A with the M4 pitch at 2.7 um, 19.7 and 20.1 mV (34% of the M4
tracks); A with the M5 straps over the memories at 0.312 um, 19.8 and
20.3 mV; A with 0.408 um M5 straps, 19.6 and 20.1 mV (M5 54%, the width that
overflowed in route-3). A alone gave 2.65% and 2.72% in sign-off (ir-1), so
no grid within reach of routing came to 2.5%, and D was taken.

Vias
----

A check of the grid's vias, run outside the flow on the DEFs of release
1.0 and of D, found a via at every crossing of straps of one net on M5 and
M6 and on M6 and M7. Along every rail the nearest via stack lies at most
2.89 um away, but for three VDD rails just outside the halos of data
memory 3, the route tables and the sideband memory, with no via over 24.3,
16.2 and 13.5 um. There the core M5 straps end at the halo's edge, 1 nm
short of the rail. A memory grid halo of 1.8 um in y gave those rails their
vias, but removed the M5 to M6 vias at the strap ends next to the memories
and raised the drop estimate by 0.1 mV, so the halo stays at 2.0 um. Each
such rail feeds one row of cells, away from the worst points.

Each M4 strap lies on a rail of its own net, so the rail's via stacks join
it to M5 at every crossing with an M5 strap of that net, through the
stack's five V4 cuts. A second run of the grid generator over the wires in
place, meant to add full via arrays there, added none, and it was taken
out again (commit 3b5fe64, the same DEF).

Result
------

Commits 6856f73 (A) and ec438b3 (D), with 3b5fe64 after them. Sign-off of
D (ir-2)::

    drop/VDD  2.1637 % (at most 3), 15.1 mV at u_route.u_lookup.table_dimension[2].u_table.u_sram (56.83, 152.928)
    drop/VSS  2.083 % (at most 3), 14.6 mV at u_buffer.g_data[1].u_data.u_sram (92.006, 70.464)

================================ ================== ================== ==================
figure                           release 1.0 (ir-0) A (ir-1)           D (ir-2)
================================ ================== ================== ==================
drop on VDD                      2.93%, 20.5 mV     2.65%, 18.6 mV     2.16%, 15.1 mV
worst point on VDD               sideband memory    sideband memory    route table 2
drop on VSS                      2.94%, 20.6 mV     2.72%, 19.0 mV     2.08%, 14.6 mV
worst point on VSS               route table 2      route table 2      data memory 1
power, workload at TT            62.4 mW            61.9 mW            62.9 mW
M4 tracks touched by the grid    none               20.5%              20.5%
M5 tracks touched by the grid    44.0%              49.0%              49.0%
M6, M7 grid track share          23.9%, 23.5%       23.9%, 23.5%       23.9%, 23.5%
global route overflow            0                  0                  0
setup WNS, flow                  +28.7 ps           +36.1 ps           +52.3 ps
hold WNS, flow                   +6.8 ps            +5.4 ps            +7.1 ps
cells after the ECO stage        59,753             59,511             60,474
router violations                0                  0                  0
================================ ================== ================== ==================

M4 and M5 are the flow's figures (tracks touched anywhere). The M6 and M7
shares are those of ``make check-grid-share``. The release column comes
from the release build's own logs. The drop pictures ``runs/ir_vdd.png``
and ``runs/ir_vss.png`` are drawn from ir-2 by ``make drop-pictures`` on a
scale of 0 to 22 mV. The figures are estimates, since the memories' power
comes from their typical-only views.

Sign-off's slack check on D (slack-2) passed all 42 items with +71.2 ps of
setup and +6.7 ps of hold, against +41.3 ps and +5.5 ps in release 1.0::

    PASS  slack        42 of 42 items passed, 541 s
    figures: period_ns=1.111 setup_slack_ns=0.071168 hold_slack_ns=0.006692

Sign-off's routing check on D (routing-2) passed too, with the router's
checker run afresh over the new M4 straps and their vias::

    PASS  routing      6 of 6 items passed, 503 s

The DRC deck on the GDS of D (drc-2) passed as well. It ran on 46 of the
die's 228 windows, so parts of the new straps went unchecked::

    PASS  drc          3 of 3 items passed, 999 s
            note: the deck ran on 46 of the die's 228 windows; --seed draws others
            note: 109563 markers lie in 15 rules that stock blocks break too, and are not judged

``make check-floorplan`` and ``make check-floorplan-test`` pass on D: the
check holds the tables to the north half and the sideband memory to the
column, not to fixed places.

Not run
-------

* The whole sign-off, its LVS deck, and the project's own checks other
  than the grid share and the floorplan check.
* The hand-off views and their checks. The timing models change with the
  new placement. The supply pins are where they were, and the feed points
  that the pdn stage writes equal ``signoff/power_sources.toml``.
* ``runs/signoff.csv`` holds the figures of release 1.0. A sign-off with
  ``--record`` must renew it, since setup slack moved from 41.3 to 71.2 ps.
* Placement from a clean checkout and CI.
* The flow's own drop estimate is left as it was. It takes the memories'
  Liberty power alone after placement and their assumed power alone on the
  routed layout, where sign-off adds the two, and it rated D worse than A
  (3.29% and 3.21% against 3.05% and 3.07% on the routed layout).
