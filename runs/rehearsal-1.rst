rehearsal-1: a metal-only change on release 1.3's spare cells
==============================================================

A rehearsal, not a function of the block: the change lives in
``rehearsal/`` (``config_regs.patch``, ``change.eco``, ``rehearsal_tb.sv``),
which the release's RTL, testbench and views do not hold. It makes ``ERRORS``
count a burst of discarded header words once (a word counts only when no
word was discarded in the two core cycles before it), with two new
registers and the gates between them (``rehearsal/README.rst``).

The runs: in the record run's clone of commit 9c67654, once its flow had
written release 1.3's routed database (``build/flow/eco.odb``, the same DEF
as every other build of that commit), ``make rehearsal-signoff THREADS=4``
patched a copy of the RTL, synthesized it, ran ``make metal-eco`` on the
routed database, ran sign-off's checks of a metal-only change with
``signoff/rehearsal.toml`` into ``build/signoff/rehearsal``, and ran the
spare check on the changed database with the used spares named. After the
review of the change stage (doc/design_review.rst, section Review of the
spare cells and the metal-only change), the same clone was brought to
commit 9799577, whose flow files are 9c67654's, so the routed database
stayed, and ``make rehearsal-signoff`` ran again with the changed stage and
the longer list of checks (``clocks``, ``crossings`` and the scan shift
check added). The figures below are from that second run; the first gave
the same spares, nets and timing, and passed the eight checks it ran.

The case
--------

``make rehearsal-bench-release`` (the case on the release RTL) fails, as it
must: ``REHEARSAL FAIL: ERRORS reads 18, expected 6``; ``make
rehearsal-bench`` (the patched RTL) passes: ``REHEARSAL PASS: ERRORS reads
6, one for each isolated word and one for each burst``. Sign-off's bench ran
the case on the patched RTL and on the changed netlist (``bench`` 5 of 5).

The change on the routed database
---------------------------------

======================== ========================= ========================================
change file's cell       spare used                distance to the mean of its pins
======================== ========================= ========================================
``seen_inv`` (INV)       ``spare_c14_INVx1_1``     14.7 um
``counted_or`` (OR2)     ``spare_c14_OR2x2_0``     14.3 um
``burst_prev1`` (SDFH)   ``spare_c14_SDFHx1_0``    2.5 um
``prev1_inv`` (INV)      ``spare_c14_INVx1_0``     2.6 um
``history_nand`` (NAND2) ``spare_c14_NAND2xp33_0`` 1.1 um
``burst_prev2`` (SDFH)   ``spare_c13_SDFHx1_0``    22.7 um (cluster c14 holds one register)
======================== ========================= ========================================

Eleven nets changed: the five new nets (``error_seen_copy``, ``prev1_n``,
``prev1_value``, ``prev2_n``, ``history_n``) and ``counted_n``; the net on
``error_reg``'s QN (``_014571_``), whose two loads in the count logic moved
to ``counted_n`` while the scan input of the next register on its chain
stayed; the clock leaves ``clknet_leaf_89_clk`` and ``clknet_leaf_71_clk``,
which took the two registers (their drivers 4.9 um and 6.8 um away); and
the tie nets of clusters c13 and c14, which gave up the used pins. The stage
found no other net's wires changed and no cell added, removed, moved or
resized, and the router left no violation.

Timing of the used registers, from the stage's own timer at the fast corner
on the extracted wires: ``error_reg`` to ``burst_prev1`` hold +28.4 ps
(clock network delay 127.7 ps at ``error_reg`` as launch, 147.5 ps at
``burst_prev1`` as capture, 10.4 ps of it shared), ``burst_prev1`` to
``burst_prev2`` hold +17.5 ps (123.7 ps and 146.9 ps), and from
``burst_prev1`` into the count at least +41.5 ps; at the slow corner every
path through the new nets has at least +513 ps of setup.
No spare buffer was needed.

Scan: the two registers keep their scan input and enable tied low, so they
are on no chain. Scan test can neither load nor observe them, and the
faults of the new logic are covered only by functional patterns through
``ERRORS``.

Sign-off of the rehearsal
-------------------------

``signoff run signoff/rehearsal.toml --only
frozen,rtl,equiv,lvs,drc,routing,slack,clocks,crossings,bench`` gave SIGNOFF
PARTIAL, as any ``--only`` run does (the other checks were not run), with
all ten checks passing::

    PASS  frozen       4 of 4 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 442 s
    PASS  crossings    7 of 7 items passed, 507 s
    PASS  equiv        6 of 6 items passed, 691 s
    PASS  slack        42 of 42 items passed, 752 s
    PASS  routing      6 of 6 items passed, 1067 s
    PASS  bench        5 of 5 items passed, 1067 s
    PASS  rtl          7 of 7 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 2262 s
    PASS  clocks       16 of 16 items passed, 2391 s
    SIGNOFF PARTIAL rehearsal (not signed off): 10 passed; not run: lock, design, ...

* ``frozen`` against release 1.3's routed DEF with ``base_layers``, ``pins``,
  ``pin_order`` and ``outline``: 0 changes each; cells added, removed,
  resized and moved 0, nets rerouted 11.
* ``rtl`` against the patched RTL: 296 of 296 outputs, 14,635 of 14,665
  registers' next states proved, 30 of 44,803 compare points on 64 random
  runs of 20,000 cycles with no difference (the request path's registers,
  as in the release run). ``equiv`` against the patched RTL's synthesis:
  every point proved, 14,665 registers.
* ``slack``: every mode and corner met; the worst hold is the release's
  (+2.7 ps at ``link_data[59]``, FF), the worst setup the release's
  (+48.1 ps, SS).
* ``drc`` on the sample of 46 windows of the changed GDS, no judged marker;
  ``lvs`` 0 opens and 0 shorts of 57,920 nets; ``routing`` 0 violations.
* ``clocks``: 14,673 clock pins on the tree (the release's 14,671 and the
  two used registers), port skew 15.9 ps on ``clk`` at SS as in the
  release, since neither leaf clocks a port register; ``crossings``: no
  unlisted crossing.

``make check-spares`` on the changed database with the six used spares
named passed: 578 spares, the rest still tied (1,278 inputs), 504 outputs
free, 100 clock pins and 98 scan pins tied. ``make check-scan-shift`` on the
changed netlist traced all eight chains (14,655 flops, the 34 spare
registers, the two used ones among them, left out) and shifted 256 bits
through each. The stage printed that ``burst_prev1`` and ``burst_prev2``
are on no scan chain.

What a metal-only change of the block renews and keeps is in the
integration notes (section Spare cells and metal-only changes).
