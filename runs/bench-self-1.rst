bench-self-1: SELF written while skipped headers wait, adaptive routing on
==========================================================================

Until release 1.2 no sign-off bench run wrote ``SELF`` while headers that
skipped the full route queue waited with ``CONTROL.adaptive`` at 1, so the
rule that such a header is decided from the offsets it took at arrival
(interface specification, section Ordering) was checked only with adaptive
routing off. The sign-off bench takes at most twelve runs and has twelve, so
the case is a phase at the end of the ``config`` run (commit 9501778); that
run prints no figure, and the other eleven runs' logs are unchanged.

The phase
---------

* It writes route tables for one partition whose entries for the test
  destinations hold no deroute candidate, while the four entries that the
  new ``SELF`` gives the same offsets hold offsets 5 to 8, whose ports are at
  congestion level 0 and the minimal ports at 15. ``DEROUTE_BIAS`` is 0 and
  ``CONTROL.adaptive`` 1. A header decided from its arrival offsets before
  the write takes its minimal port; a skipped header decided after it must
  deroute; offsets taken from the new ``SELF`` would lead to neither.
* With grants held, 28 single-word packets a VC on all eight VCs (224
  headers) arrive at the full link rate, which overfills the queue.
* ``SELF`` is written through the port, moving by 8, 5 and 3 in the three
  dimensions. At that cycle the bench computes from the pins a lower bound
  on the skipped headers still waiting (a decision every two cycles at most,
  a queue of ``R - 1``, four places a VC) and fails the run if it is 0.
* 16 more packets follow, addressed from the new ``SELF``, then grants are
  released. Every port is checked, and the number of deroutes must be at
  least the number of headers that waited.

The reference model gained a mark of the cycle by which every queued header
has been decided: before it, it accepted a skipped header decided wholly
from the new ``SELF``.

Results on release 1.2's RTL
----------------------------

The case passes: no difference between the RTL and the specification was
found, so the RTL is unchanged in release 1.3.

* Sign-off bench (``--only design,bench``): 16 of 16 bench items, 84 s. The
  phase printed ``SELF 37c to 6c4 in cycle 10539 with CONTROL.adaptive 1 ...
  at least 30 skipped headers waiting at the write, 224 burst packets
  checked (131 minimal as decided before it, 57 derouted from the entries of
  the new SELF, 36 terminal), 16 later packets and the reply checked, 0
  mismatches``. The ``config`` run grew from 9,003 to 11,049 cycles.
* The ``config`` run alone at seeds 1 to 24: 0 mismatches in the phase at
  every seed, 30 or 31 headers waiting at the write, 48 to 60 deroutes.
* With the RTL assertions on (the simulator's build of ``make
  bench-assert``), the ``config`` run passes.

The phase was seen to fail on faults, none of them committed: the model
taking the new ``SELF`` for skipped headers (57 mismatches); a burst of 4
packets a VC (``no skipped header surely waits at the write``); an RTL copy
whose lookup leaves ``SELF`` out of the table address (``0 burst headers
derouted, but at least 30 skipped headers waited``, seeds 1, 2 and 5); and
an RTL copy that decides skipped headers with ``SELF`` at decision time (209
mismatches; 107 with the model as it was, mostly from the bench's own port
checks).

A seed-dependent case
---------------------

Running the ``config`` run at other seeds showed that the existing case
"SELF written back" failed at seeds 4, 6, 14, 21, 22 and 29 of 30, on the
unchanged bench as well: the case stated port 5, but the reply to the
preceding ``SELF`` write takes the request's random hop count, and when that
was 0 the reply's reservation of port 5 was in the test header's class, so
the specification gives port 19, as the RTL and the model did. The case's
request now has hop count 2 (commit 605f04f); the ``config`` run passes
at seeds 1 to 30 in both simulators, its output at seed 1 is unchanged, and
an RTL copy that decides with a copy of ``SELF`` eight cycles late fails the
case at seeds 1 and 4.
