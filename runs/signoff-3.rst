Sign-off from a clean checkout
==============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in one piece on a fresh
clone of commit 2502b47, with an empty build folder: the derived stack,
synthesis, the flow to the ECO stage and its GDS, the memory views, the
sign-off command and the project's own checks. It took 36 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 301 s
   PASS  crossings    7 of 7 items passed, 348 s
   PASS  bench        16 of 16 items passed, 353 s
   PASS  slack        42 of 42 items passed, 525 s
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  drc          3 of 3 items passed, 1595 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS iport: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   checks: 0 of 6 failed

The clone stood outside the project's usual place, so the sign-off command
found no locked limits to compare and marked ``lock`` as not applicable. The
limits file is the locked one, and a run in the project's own folder on the
previous layout of this RTL (commit 8690dd8) passed ``lock`` with every other
check but ``record``, whose figures had moved with the RTL:

.. code-block:: text

   FAIL  record       14 of 19 items passed
           fail setup_slack_ns: 0.087722, recorded as 0.059683 (within 0.0222)
           fail synth_cells: 41013, recorded as 38479 (within 770)

================================= ================= ==========================
figure                            signoff-2         signoff-3
================================= ================= ==========================
setup WNS, func, SS               +59.7 ps          +92.9 ps
hold WNS, worst mode and corner   +4.3 ps           +4.4 ps (FF)
port-register skew, clk (SS)      38.3 ps           36.9 ps
clock-pin slew at TT              31.2 ps           32.1 ps
synthesized cells                 38,479            40,921
placed and routed cells           49,001            51,252
power, workload at TT             59.8 mW           60.0 mW (46.6 mW memories)
static IR drop                    2.92%             2.91% (VSS), 2.85% (VDD)
coverage, lines and branches      99.5%, 99.8%      99.3%, 99.6%
mutants caught                    27 of 30, 19/20   27 of 30, 19/20
================================= ================= ==========================

The worst setup path is now inside the look-ahead, and the east outputs keep
177 ps of slack. The surviving mutants are 3 (the read-side refill
rotation), 19 (the receive reset synchronizer's first stage), 25 (one VC
counted as always waiting for a grant) and 101 (a route-unit counter kept
across a core reset). Survivor 2 of the earlier run is caught by a case added
to the ``deroute`` run. The project's own checks passed: eight scan chains
traced and shifted, no unknown control output after reset at RTL and netlist,
SLVT 0%, grid share 23.9% on M6 and 23.5% on M7, no shape above M7, and the
clock trees. Memory figures rest on typical-only views and are estimates.
