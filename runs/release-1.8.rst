Release 1.8
===========

Release 1.8 mends the lookup wait of a VC whose own request is chosen in
the cycle of a lookup refusal (runs/lookup-wait-1.rst) and takes out hold
buffers in front of the memories that the routed wires do not need
(runs/memory-hold-1.rst). Its figures come from commit 25722d9.

Runs
----

* Record runs, fresh clones of 25722d9 in the project's folder: ``make
  signoff SIGNOFF_FLAGS=--record THREADS=5`` and the same with
  ``GRADE=1000mhz``, side by side, in 76 and 75 minutes. Both gave SIGNOFF
  PASS (31 checks pass; antenna, levels and record not applicable), own
  checks 11 of 11 and hand-off checks 4 of 4. Commit 7f666ad holds both
  grades' rows of ``runs/signoff.csv``, the layout and drop pictures and
  the spare tables.
* The release runs of 7f666ad (``--release``) were started and stopped
  before sign-off, for want of time, so ``record`` was not judged on this
  release. ``make drc-seeds`` and ``make test`` on the last commit were not
  run.
* Before the record runs: ``make bench-assert`` (12 of 12), ``make
  bench-six-vcs`` (24 of 24), ``make bench-stress`` (201 seeds) and ``make
  bench-peek`` (160 runs) on the RTL of 810122b, and sign-off's ``lock``,
  ``design``, ``bench``, ``coverage`` and ``mutants`` on 25722d9.

Figures
-------

================================== =============== =============== ===============
figure                             1.7, 1.0 GHz    1.8, 900 MHz    1.8, 1.0 GHz
================================== =============== =============== ===============
synthesized cells                  51,864          51,088          51,906
placed cells (goal 56,578)         56,548          56,181          56,534
hold buffers                       649             750             827
SLVT cells                         398             0               421
setup at SS, func                  +43.0 ps        +50.4 ps        +38.3 ps
hold, worst                        +1.9 ps         +2.6 ps         +3.0 ps
link input hold, FF, flat / parent +18.6 / +17.9   +18.5 / +14.6   +15.2 / +11.8
                                   ps              ps              ps
port skew                          22.0 ps         14.8 ps         20.7 ps
drop, worst rail                   2.42%           2.28%           2.48%
power at the workload, TT          68.2 mW         63.3 mW         68.7 mW
largest spare distance             30.5 um         30.1 um         34.9 um
coverage, lines / branches         99.8 / 99.6%    99.8 / 99.6%    99.8 / 99.6%
mutants caught, all / control      28 of 30, 19    28 of 30, 19    28 of 30, 19
                                   of 20           of 20           of 20
routing rate of skipped bursts,    0.5000          0.5000, 0.5000  0.5000, 0.5000
and of ``burst_turns``
================================== =============== =============== ===============

The survivors of the mutant draw are 8, 19 and 103, as in release 1.7.
The 1.0 GHz grade's drop (2.48% of 2.5%) and largest spare distance
(34.9 of 35 um) are thin.
