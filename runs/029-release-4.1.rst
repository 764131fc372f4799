Run 029: release 4.1
====================

Release 4.1 is commit 22f6b51: release 4.0 with the merger's copy gate on
the queue's ``head_fresh`` (run 027), the gate proofs against release 3.0's
units, the receive strip, spare groups on the receive clocks and the last
stage's hold margin at 0.12 ns (run 028). ``make signoff`` ran on a fresh
clone of that commit beside the working checkout, with an empty build
folder, synthesis included, at the flow's default of 8 threads. It built the
layout once, judged it at both grades, took the four power measurements and
checked the idle bounds. It took 103 min 49 s and exited 0:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to the final database
     - 1.5
   * - GDS and the spare-cell list
     - 8.9
   * - sign-off at 100 MHz (``evb``; DRC 33, LVS 16, side by side)
     - 33.7
   * - views at 100 MHz, their read-back and the project's own checks
     - 7.3
   * - sign-off at 111 MHz (``evb_111``)
     - 35.0
   * - views at 111 MHz, their read-back and the project's own checks
     - 7.3
   * - the four power measurements, their splits and the idle bounds
     - 10.2

The final DEF is the candidate's of run 028 byte for byte. The GDS has
sha256 1c0f740e...c29aef2f41b7a.

.. code-block:: text

   SIGNOFF PASS evb: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 25 passed, 0 failed
   SIGNOFF PASS evb_111: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 25 passed, 0 failed
   power_bound: build/checks/power/evb_power_idle.txt
     core         11.087 mW, at most 12.920 mW: met
     merger        1.222 mW, below 3.480 mW: met
   power_bound: build/checks/power/evb_111_power_idle.txt
     core         11.894 mW, at most 13.980 mW: met
     merger        1.356 mW, below 3.870 mW: met
   bad_power_bound: PASS, the check failed on all 6 bad inputs   (each idle run)

The 32 checks of each grade include ``lock``, ``rebuilt`` (the spare list
with the receive groups), ``goals`` (setup and hold at least +0.050 ns,
core power at most 14.59 / 14.79 mW), ``faults`` 8 of 8 and ``record`` 18
of 18. The own checks grew from 23 to 25 by the gate proofs and their bad
patches:

.. code-block:: text

   unit    job                     engine                          result  depth or induction length  seconds
   merger  merger                  smtbmc yices                    PASS    k-induction 6              25.5
   queue   queue                   smtbmc yices                    PASS    k-induction 44             30.8
   window  broadcast_height_reset  abc &get -n; &scorr; &put; pdr  PASS    pdr frame 8                32.4
   window  entry_y_reset           abc &get -n; &scorr; &put; pdr  PASS    pdr frame 7                23.3
   window  window_gates            abc &get -n; &scorr; &put; pdr  PASS    pdr frame 7                18.2
   prove_gates: PASS, 5 runs, 42 s
   prove_gates: PASS, 9 runs, 41 s      (--bad, every patch caught)

Figures
-------

All at slow unless named, from this run's sign-off reports and own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1
     - release 4.0 (run 026)
   * - setup, func (DAQ output ``tx_data[11]``)
     - +0.157 ns at both grades
     - +0.166 ns
   * - setup register to register, 100 / 111 MHz
     - +1.185 / +0.185 ns
     - +1.176 / +0.176 ns
   * - hold, fast
     - +0.113 ns (``u_rx0.shift[24]`` to a queue SRAM)
     - +0.086 ns
   * - per-port spread, slow
     - 0.569 / 0.572 / 0.575 / 0.571 ns
     - 0.570 / 0.557 / 0.576 / 0.569 ns
   * - per-port spread, typical / fast, worst port
     - 0.458 / 0.277 ns
     - 0.438 / 0.265 ns
   * - sign-off's ``clocks`` margin, ports 0 to 3
     - 140.9 / 155.8 / 154.1 / 157.4 ps
     - 77.5 / 72.4 / 141.1 / 96.5 ps
   * - DAQ outputs against tx_clk's falling edge, slow / fast
     - -0.120 to +1.043 / -0.040 to +0.662 ns
     - -0.123 to +1.034 / -0.037 to +0.663 ns
   * - DAQ margins, 100 MHz / 111 MHz
     - 4.735 / 4.102 and 4.235 / 3.602 ns
     - 4.753 / 4.090 and 4.253 / 3.590 ns
   * - clk_core skew / insertion
     - 0.311 / 2.979 ns
     - 0.314 / 2.912 ns
   * - rx_clk skew / insertion, worst port
     - 0.231 / 2.520 ns (port 2)
     - 0.313 / 2.667 ns
   * - static IR drop, 100 / 111 MHz
     - 0.085 / 0.084% and 0.091 / 0.089% (VDD / VSS)
     - 0.092 / 0.123% and 0.099 / 0.135%
   * - core power on the workload, typical, 100 / 111 MHz
     - 14.582 / 14.784 mW
     - 14.775 / 15.394 mW
   * - core power on the workload, fast
     - 18.179 / 18.409 mW
     - 18.419 / 19.157 mW
   * - core power idle, typical (merger)
     - 11.087 (1.222) / 11.894 (1.356) mW
     - 14.362 (4.459) / 15.540 (4.953) mW
   * - total power, workload typical / fast / idle, 100 MHz
     - 67.713 / 81.923 / 39.686 mW
     - 67.907 / 82.2 / 42.962 mW
   * - total power, workload typical / fast / idle, 111 MHz
     - 70.371 / 85.100 / 43.668 mW
     - 70.981 / 85.8 / 47.314 mW
   * - receive spares and their ties, workload typical
     - 105 cells, 0.023 mW
     - none
   * - cells synthesized / placed / spares and ties
     - 27,044 / 38,815 / 777 (2.00%)
     - 27,090 / 38,096 / 672 (1.82%)
   * - farthest clk_core register from a spare group
     - 377.9 um
     - 337.6 um
   * - farthest receive register from its port's group
     - 360.4 / 344.9 / 434.6 / 470.3 um
     - no receive groups
   * - latency
     - 3 receive cycles; 7 + WINDOW_TIME core cycles
     - the same
   * - coverage, mutants
     - 100% lines and branches; 28 of 30, 20 of 20
     - the same

Idle core power fell by 22.8% at 100 MHz and 23.5% at 111 MHz against
release 4.0, and the merger is well below release 3.0's 3.48 and 3.87 mW.
On the workload the core is 1.3% and 4.0% below release 4.0 with the
receive spares in. The last stage's 357 added cells (348 hold and 9 setup
buffers) and the spares cost
less than the merger's idle enable saved, so the goals were set at these
figures.

The clk_core insertion rose by 67 ps and the farthest clk_core register
from a spare group by 40 um, since the strip and the new netlist changed the
placement. Both stay inside their limits (3.5 ns, 500 um). The pad ring,
pin order, SRAM places and the revision ties are release 4.0's, and 31 of
the 32 clk_core spare groups stand at release 4.0's places, cell for cell
(the spare list against 631163c's). Group 18, beside queue 1, stands two
rows (7.56 um) lower than its kept place (643.68, 1816.29). In the new
global placement the receive register ``u_core.u_rx1.shift[51]`` lay at
(659.23, 1838.25), 16.3 um above the kept footprint, inside the 20 um that
a group keeps from receive registers (``SPARE_MARGIN``), so the spare step
took the nearest place that keeps it.

Not run in this run: the pin comparison's and the proofs' CI runs on this
commit (the own checks ran them), and nothing outside ``make signoff``.
