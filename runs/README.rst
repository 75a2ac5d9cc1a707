Runs
====

Each run that decided something has a short record beside this table. Figures
that rest on the memories' typical-only views are estimates. Slack is at the
slow corner (SS, 0.63 V, 100 C) in ``func`` unless the record says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `synthesis-trial <synthesis-trial.rst>`_
     - working tree of 23:20
     - synthesis, NUM_VCS 6, 7, 8
     - -39 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,954 at 8 VCs
     - 9,673 (4,192 macros)
   * - `placement-trial <placement-trial.rst>`_
     - 92b67de
     - detailed placement
     - +71.9
     - 0
     - not run
     - not run
     - not run
     - 45,277 placed
     - core 112.1 x 179.3 um, 54.1% after placement
   * - `bench-first <bench-first.rst>`_
     - 3ffb2d2
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
