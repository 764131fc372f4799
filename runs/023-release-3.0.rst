Run 023: release 3.0
====================

Release 3.0 is commit 25b058d: revision 3 in the sources, constraints that
take the core period from the grade, the 9.0 ns case set, and the flow of
run 022's trial 4. ``make signoff`` ran on a fresh clone of that commit,
made beside the working checkout so that sign-off found the locked limits,
with an empty build folder, synthesis included. It built the layout once
and judged it at both grades. It took 84 min 34 s and exited 0:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to the final database
     - 1.3
   * - GDS and the spare-cell list
     - 8.6
   * - sign-off at 100 MHz (``evb``; DRC and LVS side by side, DRC 29)
     - 30.3
   * - views at 100 MHz and their read-back
     - 0.8
   * - the project's own checks at 100 MHz
     - 4.6
   * - sign-off at 111 MHz (``evb_111``; DRC 34)
     - 34.9
   * - views at 111 MHz and their read-back
     - 0.7
   * - the project's own checks at 111 MHz
     - 3.2

The layout came out the same as the candidate's in the working checkout,
DEF for DEF and GDS for GDS (sha256 853b0565...f839ce6), so the record rows
that were written on the candidate held. Neither configuration wrote the
record file in this run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 64 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 19 passed, 0 failed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 60 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb_111: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 19 passed, 0 failed

Both configurations passed ``lock``, so the layout is signed off at the
locked limits of both grades. Their goals hold the throughput, the die area
and at least +0.050 ns of setup and hold slack. Their faults are the same
eight RTL faults, each of which fails the grade's own bench or the four-state
reset check.

Figures
-------

.. list-table:: Release 3.0 against release 2.0 (run 021), slow unless named
   :header-rows: 1

   * - figure
     - 100 MHz
     - 111 MHz
     - release 2.0
   * - func setup, worst end
     - +0.147 ns (``tx_data[4]``)
     - +0.147 ns (the same)
     - +0.158 ns (``tx_data[13]``)
   * - func setup, register to register
     - +1.467 ns (map SRAM read)
     - +0.467 ns (the same path)
     - +0.186 ns (merger)
   * - shift setup
     - +3.262 ns
     - +2.262 ns (``rst_n``, now bounded by 9.0 ns)
     - +3.929 ns
   * - hold, fast / typical
     - +0.091 / +0.127 ns
     - the same
     - +0.091 / +0.129 ns
   * - sign-off's ``clocks`` margin, ports 0 to 3
     - 105.5 / 98.1 / 105.0 / 104.5 ps
     - the same
     - 28 / 93 / 138 / 23 ps
   * - per-port spread, ports 0 to 3
     - 0.579 / 0.575 / 0.579 / 0.569 ns
     - the same
     - 0.572 / 0.575 / 0.579 / 0.573 ns
   * - DAQ margins, before and after the capture edge
     - 4.766 / 4.048 ns (at least 3.5)
     - 4.266 / 3.548 ns (at least 3.0)
     - 4.782 / 4.040 ns
   * - clk_core skew / insertion
     - 0.284 / 2.755 ns
     - the same
     - 0.323 / 2.740 ns
   * - static IR drop, VDD / VSS
     - 0.102% / 0.110%
     - 0.108% / 0.116%
     - 0.111% / 0.103%
   * - power on the workload
     - 71.4 mW
     - 74.6 mW
     - 74.4 mW

The spread, the clock tables and hold are the same at both grades, since the
receive clocks, the output window and the hold checks do not depend on the
core period. The register-to-register setup and the DAQ margins move by the
period. Power at 100 MHz is lower than release 2.0's on the same workload.
We did not break it down for this record. The committed tables in
``doc/tables`` are this run's.

Not done
--------

The hand-off views and tables of each grade were read back and checked, but
no view was simulated outside sign-off. The board-edge range was measured on
the candidate in run 022, on the same layout, not again in this run.
