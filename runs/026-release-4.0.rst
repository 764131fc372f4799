Run 026: release 4.0
====================

Release 4.0 is commit 631163c: release 3.0 with clock gates on the core
registers that loaded their own value in most cycles, scan chains that end
on a spare flop, and a power recovery step in the last stage (run 025). ``make
signoff`` ran on a fresh clone of that commit, made beside the working
checkout so that sign-off found the locked limits, with an empty build
folder, synthesis included. It built the layout once, judged it at both
grades and then took the four power measurements. It took 106 min 17 s and exited
0:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to the final database
     - 1.8
   * - GDS and the spare-cell list
     - 10.5
   * - sign-off at 100 MHz (``evb``; DRC and LVS side by side, DRC 41)
     - 42.3
   * - views at 100 MHz, their read-back and the project's own checks
     - 6.7
   * - sign-off at 111 MHz (``evb_111``; DRC 32)
     - 33.2
   * - views at 111 MHz, their read-back and the project's own checks
     - 4.2
   * - the four power measurements and their splits
     - 7.6

An earlier start of the same run, on commit 4a9aaaf, built the same layout
(GDS sha256 04befddc...fffdf4) and failed only sign-off's ``record`` item at
100 MHz: the new goal's figure ``core_power_mw`` had no row in
``runs/signoff.csv``, because the rows had been written by ``--record``
without the ``goals`` check, which is where that figure is computed. Every
other check of ``evb`` passed, and the project's own checks passed 23 of 23.
We stopped that run, wrote the rows again with ``goals`` included (commit
631163c) and started this one on a fresh clone.

The layout came out the same as the candidate's in the working checkout,
DEF for DEF, and the GDS the same as the earlier start's (sha256
04befddc...fffdf4).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 78 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evb: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 23 passed, 0 failed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 53 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS evb_111: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 23 passed, 0 failed

Both configurations passed ``lock``, so the layout is signed off at the
locked limits of both grades. Their goals now hold core power too, at most
14.78 mW at 100 MHz and 15.40 mW at 111 MHz, besides the throughput, the die
area and at least +0.050 ns of setup and hold slack. The faults are release
3.0's eight. The own checks add the power split of the grade's report with
its bad-input test, and the pin comparison with release 3.0's RTL with its
bad-input test, to release 3.0's nineteen.

Figures
-------

.. list-table:: Release 4.0 against release 3.0 (run 023), slow unless named
   :header-rows: 1

   * - figure
     - 100 MHz
     - 111 MHz
     - release 3.0
   * - core power on the workload, typical (goal)
     - 14.775 mW (at most 14.78)
     - 15.394 mW (at most 15.40)
     - 18.186 / 18.936 mW
   * - total power on the workload, typical
     - 67.907 mW
     - 70.981 mW
     - 71.401 / 74.608 mW
   * - func setup, worst end
     - +0.166 ns (``tx_data[15]``)
     - +0.166 ns (the same)
     - +0.147 ns (``tx_data[4]``)
   * - func setup, register to register
     - +1.176 ns (window broadcast to an entry's crosstalk flag)
     - +0.176 ns (the same path)
     - +1.467 / +0.467 ns (map SRAM read)
   * - shift setup
     - +4.156 ns (``rst_n`` to a clock gate)
     - +3.156 ns
     - +3.262 / +2.262 ns
   * - hold, fast / typical
     - +0.086 / +0.135 ns
     - the same
     - +0.091 / +0.127 ns
   * - per-port spread, ports 0 to 3
     - 0.570 / 0.557 / 0.576 / 0.569 ns
     - the same
     - 0.579 / 0.575 / 0.579 / 0.569 ns
   * - sign-off's ``clocks`` margin, ports 0 to 3
     - 77.5 / 72.4 / 141.1 / 96.5 ps
     - the same
     - 105.5 / 98.1 / 105.0 / 104.5 ps
   * - DAQ outputs against tx_clk's falling edge, slow / fast
     - -0.123 to +1.034 / -0.037 to +0.663 ns
     - the same
     - -0.133 to +1.053 / -0.042 to +0.667 ns
   * - DAQ margins, before and after the capture edge
     - 4.753 / 4.090 ns (at least 3.5)
     - 4.253 / 3.590 ns (at least 3.0)
     - 4.766 / 4.048 and 4.266 / 3.548 ns
   * - clk_core skew / insertion
     - 0.314 / 2.912 ns
     - the same
     - 0.284 / 2.755 ns
   * - rx_clk skew / insertion, worst port
     - 0.313 / 2.667 ns (port 0)
     - the same
     - 0.273 / 2.616 ns
   * - static IR drop, VDD / VSS
     - 0.092% / 0.123%
     - 0.099% / 0.135%
     - 0.102% / 0.110% and 0.108% / 0.116%
   * - cells
     - 27,090 synthesized, 38,096 placed, 672 spare cells
     - the same
     - 26,929 and 37,057
   * - clk_core register farthest from a spare group
     - 337.6 um (``u_core.u_queue1.u_event_sync.stage[2]``)
     - the same
     - 339.1 um

The clock gates put one more cell in most clk_core branches, so insertion
grew by 0.16 ns and skew by 0.03 ns, both inside the specification's 3.5 and
0.6 ns. The latencies are unchanged: 3 receive cycles from the last beat to
the queue write and 7 + WINDOW_TIME core cycles from the queue head to the
first output beat (``scripts/latency.py``). Coverage is 100% of lines and
branches, and the mutants are 28 of 30 and 20 of 20, as in release 3.0.

Power
-----

.. list-table:: Power in mW: total, pads and core (total less pads)
   :header-rows: 1

   * - case
     - 100 MHz, 4.0
     - 100 MHz, 3.0 (run 024)
     - 111 MHz, 4.0
     - 111 MHz, 3.0 (run 024)
   * - workload, typical
     - 67.907 / 53.132 / 14.775
     - 71.401 / 53.215 / 18.186
     - 70.981 / 55.587 / 15.394
     - 74.608 / 55.672 / 18.936
   * - workload, fast
     - 82.164 / 63.744 / 18.419
     - 86.428 / 63.845 / 22.583
     - 85.848 / 66.690 / 19.157
     - 90.274 / 66.792 / 23.482
   * - idle, typical
     - 42.962 / 28.599 / 14.362
     - 44.060 / 28.599 / 15.460
     - 47.314 / 31.774 / 15.540
     - 48.535 / 31.774 / 16.761

Core power fell by 18.8% at 100 MHz and 18.7% at 111 MHz on the workload at
typical, and by 18.4% at the fast corner. The idle case fell by 7.1% and
7.3% only. Its split shows why: the window's power fell from 2.07 to
0.57 mW, but the merger's rose from 3.48 to 4.46 mW. Between markers every
queue is empty, and the gate on a head's copy opens whenever that head is
not valid, so the copies, keys and low halves load in every cycle, with the
new gates and flags on top. An exact enable taken from the queue's own head
load would keep those gates shut; it was not tried for this release. The
tables are in ``doc/tables/power_4.0_*.txt``.

What was not run
----------------

The board-edge range of run 022 was not measured again on this layout, and
no bench run has a record gap near the 81.5 us rule, which rests on model
tests. The pin comparison ran on the bench's runs and the idle case at each
grade, not on every input sequence.
