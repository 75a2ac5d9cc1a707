First testbench run on the whole RTL
====================================

The twelve runs of the testbench ran on the whole RTL for the first time at
commit 3ffb2d2. Two passed.

.. code-block:: text

   FAIL bench 6 of 16 items passed
     run/test=workload: VC 3: packet 112, buffered whole before it started, paused 2 cycles before word 4
     run/test=random,seed=2: VC 7: packet granted in advance in cycle 522 started 3 cycles after the tail before it
     run/test=single_word: single-word packets drained at 0.4565 decisions per cycle, below 0.5

Three faults were behind the failures:

* The end notice of a packet requested with length 0 was sent only when the
  look-ahead reached its tail during read-out, so a packet buffered whole
  paused for its own notice. End notices now come from the write side as
  soon as the tail is written.
* A packet granted in advance started two cycles late when its first word had
  to come from memory. The next word is now chosen one cycle earlier.
* Single-word packets from a backlog drained at 0.46 decisions a cycle,
  because every header in such a backlog has skipped the full route queue and
  only one overflow route request could be in flight.

After the first two fixes eleven runs pass, with ``link_words_per_cycle`` and
``xbar_words_per_cycle`` at 1.0 and ``route_decisions_per_cycle`` at 0.494.
The third needs more than one overflow request in flight, which changes the
interface between the route unit and the buffer.
