grade-1: first builds of the 1.0 GHz grade
==========================================

The grade builds from release 1.3's RTL with ``make eco GRADE=1000mhz``
into ``build-1000mhz/``: synthesis at 1.0 ns with LVT and RVT, and from
placement on setup repair may swap a logic cell to its SLVT twin
(``flow/grade_1000mhz.tcl``). These builds decided the flow's settings for
both grades. The layout was then checked with ``signoff run
signoff/iport_1000mhz.toml --only timing,layout`` on its own ``--out``.

Trial through the tree
----------------------

The first build (run grade-trial-1 in the plan) reached the tree stage
with good timing on the flow's estimates:

=================================== ================= ==================
figure                              900 MHz grade     1.0 GHz grade
=================================== ================= ==================
synthesized cells                   49,939            50,202
synthesis slack estimate            -42 ps            -83 ps
placed instances, taps included     59,028            59,660
SLVT cells at placement             0                 1,851 (3.1%)
setup after placement               +60.3 ps          +56.8 ps
setup after the tree and repair     +19.2 ps          +5.1 ps
hold after the tree and repair      +5.2 ps           +6.1 ps
hold buffers after the tree         1,022             948
=================================== ================= ==================

Global route then stopped on one track of overflow::

    violation type: Vertical congestion
        comment: capacity:11 usage:9 congestion:1
        bbox = (70.1100, 162.4500) - (70.6800, 163.0200)

After the link hold change (link-hold-1) the 900 MHz grade stopped the same
way at (67.26, 58.71 um), capacity 9. Both are single vertical gcells. We
ran global route alone on both grades' tree databases with other reserves
on M2 and M3:

============= ============= ============== ==============
M2 reserve    M3 reserve    900 MHz grade  1.0 GHz grade
============= ============= ============== ==============
0.20          0.10          1 track over   1 track over
0.20          0.05          none           none
0.15          0.10          none           none
0.15          0.05          none           none
============= ============= ============== ==============

Since both overflows were vertical, we lowered the M3 reserve to 0.05 and
kept M2 at release 1.3's 0.20 (commit 0099892). Both grades have routed
since without overflow and with no router violation.

The grade's finish stage then stopped with ``DPL-0050: No fillers found
for SLVTN``: SLVT cells sit on an implant of their own, which only SLVT
fillers fill. The grade's settings now add the kit's two SLVT fillers
(commit 278c076).

Routed layout
-------------

The build of commit 6db18cb, with the capture leaves lifted (link-hold-1),
ended as follows. Sign-off figures are from the ``--only`` run, the rest
from the flow and the project's checks on the routed database:

=============================== ================
figure                          1.0 GHz grade
=============================== ================
setup at SS, func, sign-off     +34.5 ps
hold at FF, sign-off            +5.4 ps
link inputs' hold at FF         +15.6 ps
static drop VDD, sign-off       2.37%, 16.6 mV
placed cells                    56,540
SLVT cells (check-slvt-share)   486, 0.86%
hold buffers                    987
spare distance, all / fix units 34.91 / 25.46 um
grid share M6 / M7              23.9% / 23.5%
=============================== ================

The flow's ECO stage found nothing to repair. The SLVT share fell from
3.1% at placement to 0.86%, since the tree and route stages' repairs
resized and swapped back where the routed wires left slack. Every check of
the run passed: ``placement``, ``grid``, ``macros``, ``electrical``,
``parasitics``, ``slack`` (42 items, both modes, every corner),
``corners``, ``routing``, ``power`` and ``ir``. Its ``sdc`` still read the
shift mode's old bounds, which commit 81101f1 derives from the period.

Not checked here
----------------

The memories' timing and power rest on their typical-only views, so the
slack into them, the power and the drop are estimates. The grade's whole
sign-off, its own checks and its hand-off checks are in release-1.4.
