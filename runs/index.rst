Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derates and 0.3 ns setup uncertainty; hold is the worst over both
corners where both were timed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001-window-depth.rst>`_
     - synthesis, depth 16 and 24
     - not timed
     -
     -
     -
     -
     - 520,648 cells (depth 24)
   * - `002 <002-first-placement.rst>`_
     - detailed placement
     - -3.75 (DAQ outputs, ideal clocks); +0.36 elsewhere
     - -63.7
     - +0.67
     - 0.0999 (placement)
     - not run
     - 2,008,454
