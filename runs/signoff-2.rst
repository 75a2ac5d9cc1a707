Sign-off with the crossing entries
==================================

The whole sign-off ran again, with ``--record``, on the same layout as
signoff-1, after the crossing entries had been added (commit 21b622b). It took
30 minutes on 8 threads and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 184 s
   PASS  slack        42 of 42 items passed, 443 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1642 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iport: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures equal those of signoff-1. Afterwards the project's GDS check found
the receive domain's placement fence drawn on GDS layer 26 (checks-1). The GDS
was streamed again without it, and DRC, LVS and the comparison of rebuilt
views were run again on the new GDS (run gds-2):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 203 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others

What this run does not cover: a ``make signoff`` from a clean checkout in one
piece (the flow, the sign-off command and the project's checks ran one after
the other on one build folder), and the hand-off views, which no check reads.
