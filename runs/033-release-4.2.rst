Run 033: release 4.2
====================

Release 4.2 is commit 6c573e4: release 4.1 with the core ring's two lines
5 um apart, the own check of the kit's recommended TM2.bR with its drawn bad
layouts, and the spare list and record rows of the new layout (run 032).
``make signoff`` ran on a fresh clone of that commit beside the working
checkout, with an empty build folder, synthesis included, at the flow's
default of 8 threads. It built the layout once, judged it at both grades,
took the four power measurements and checked the idle bounds. It took
109 min 19 s and exited 0:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis to the final database
     - 1.9
   * - GDS and the spare-cell list
     - 10.5
   * - sign-off at 100 MHz (``evb``; DRC 34.5, LVS 26.4, side by side)
     - 35.4
   * - views at 100 MHz, their read-back and the project's own checks
     - 8.2
   * - sign-off at 111 MHz (``evb_111``)
     - 35.1
   * - views at 111 MHz, their read-back and the project's own checks
     - 7.9
   * - the four power measurements, their splits and the idle bounds
     - 10.4

The final DEF and the GDS are those of run 032 byte for byte. The GDS has
sha256 aaa68cb1...32a5588.

.. code-block:: text

   SIGNOFF PASS evb: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 28 passed, 0 failed
   SIGNOFF PASS evb_111: 32 passed; not applicable: frozen, levels
   READBACK PASS: every view agrees with its source
   checks: 28 passed, 0 failed
   power_bound: build/checks/power/evb_power_idle.txt
     core         11.079 mW, at most 12.920 mW: met
     merger        1.223 mW, below 3.480 mW: met
   power_bound: build/checks/power/evb_111_power_idle.txt
     core         11.886 mW, at most 13.980 mW: met
     merger        1.357 mW, below 3.870 mW: met
   bad_power_bound: PASS, the check failed on all 6 bad inputs   (each idle run)

The 32 checks of each grade include ``lock``, ``rebuilt`` (the spare list),
``goals`` (setup and hold at least +0.050 ns, core power at most 14.59 /
14.79 mW), ``faults`` 8 of 8 and ``record`` 18 of 18 against the rows of
run 032. The own checks grew from 26 to 28 by ``wide_space`` and
``wide_space_bad_input``:

.. code-block:: text

   build/flow/final.gds, cell evb_chip: 281 TopMetal2 polygons checked, 1 on the seal ring left out, 271 wide parts, 90 gaps under 5 um beside a wide part
   TM2.bR: 0 misses (space 5 um beside a line wider than 5 um over a run of more than 50 um)
   bad_wide_space: two 10 um lines 4 um apart over 200 um: exit 1, misses [(100.0, 12.0)]: as expected
   bad_wide_space: a 6 um line beside a 2 um line 4.5 um apart over 60 um: exit 1, misses [(50.0, 8.25)]: as expected
   bad_wide_space: a 10 um line beside a 2 um line 4 um apart over 50.1 um: exit 1, misses [(25.05, 12.0)]: as expected
   bad_wide_space: upright lines: a 20 um line beside a 6 um line 2 um apart over 150 um: exit 1, misses [(21.0, 175.0)]: as expected
   bad_wide_space: PASS, 9 layouts judged as drawn

Figures
-------

All at slow unless named, from this run's sign-off reports and own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2
     - release 4.1 (run 029)
   * - setup, func (DAQ output ``tx_data[11]``)
     - +0.158 ns at both grades
     - +0.157 ns
   * - setup register to register, 100 / 111 MHz
     - +1.187 / +0.187 ns
     - +1.185 / +0.185 ns
   * - setup in shift, ``rst_n`` to a window entry's clock gate, 100 / 111 MHz
     - +1.831 / +0.831 ns
     - +1.788 / +0.788 ns
   * - hold, fast
     - +0.105 ns (``u_rx3.shift[31]`` to a queue SRAM)
     - +0.113 ns
   * - per-port spread, slow
     - 0.569 / 0.570 / 0.574 / 0.570 ns
     - 0.569 / 0.572 / 0.575 / 0.571 ns
   * - per-port spread, typical / fast, worst port
     - 0.457 / 0.277 ns
     - 0.458 / 0.277 ns
   * - sign-off's ``clocks`` margin, ports 0 to 3
     - 141.0 / 154.5 / 157.0 / 157.3 ps
     - 140.9 / 155.8 / 154.1 / 157.4 ps
   * - DAQ outputs against tx_clk's falling edge, slow / fast
     - -0.121 to +1.042 / -0.040 to +0.662 ns
     - -0.120 to +1.043 / -0.040 to +0.662 ns
   * - DAQ margins, 100 MHz / 111 MHz
     - 4.736 / 4.101 and 4.236 / 3.601 ns
     - 4.735 / 4.102 and 4.235 / 3.602 ns
   * - clk_core skew / insertion
     - 0.307 / 2.975 ns
     - 0.311 / 2.979 ns
   * - rx_clk skew / insertion, worst port
     - 0.221 / 2.510 ns (port 2)
     - 0.231 / 2.520 ns (port 2)
   * - static IR drop, 100 / 111 MHz
     - 0.086 / 0.084% and 0.092 / 0.088% (VDD / VSS)
     - 0.085 / 0.084% and 0.091 / 0.089%
   * - core power on the workload, typical, 100 / 111 MHz
     - 14.574 / 14.776 mW
     - 14.582 / 14.784 mW
   * - core power on the workload, fast
     - 18.169 / 18.399 mW
     - 18.179 / 18.409 mW
   * - core power idle, typical (merger)
     - 11.079 (1.223) / 11.886 (1.357) mW
     - 11.087 (1.222) / 11.894 (1.356) mW
   * - total power, workload typical / fast / idle, 100 MHz
     - 67.705 / 81.913 / 39.678 mW
     - 67.713 / 81.923 / 39.686 mW
   * - total power, workload typical / fast / idle, 111 MHz
     - 70.363 / 85.089 / 43.660 mW
     - 70.371 / 85.100 / 43.668 mW
   * - cells synthesized / placed / spares and ties
     - 27,044 / 38,824 / 777
     - 27,044 / 38,815 / 777
   * - cells added by the last stage
     - 359 (350 hold, 9 setup buffers)
     - 357 (348 hold, 9 setup buffers)
   * - wire length, vias
     - 2.357 m, 283,861
     - 2.357 m, 284,117
   * - farthest clk_core register from a spare group; receive registers
     - 377.9 um; 360.4 / 344.9 / 434.6 / 470.3 um
     - the same
   * - latency
     - 3 receive cycles; 7 + WINDOW_TIME core cycles
     - the same
   * - coverage, mutants
     - 100% lines and branches; 28 of 30, 20 of 20
     - the same
   * - TM2.bR (own check on the GDS)
     - no miss
     - 2 misses (run 032)

The netlist, placement, scan chains (1,626 / 1,624 / 1,624 / 1,624 flops)
and spare groups are release 4.1's. Every figure of the routed layout moved
by a few picoseconds or microwatts, and the hold end by 8 ps.

CI
--

After the records were committed, ``.ci/run`` ran on a fresh clone of
93bd94b with an empty HOME and build folder, on 11 cores. It passed 18 of
18 steps, ``wide_space_bad_input`` among them, in 17 min 23 s with the
package install. The largest steps were the case generator (600 s), sign-off's
function checks (108 s), the gate proofs (54 s, and 55 s for their bad
patches) and the pin comparison (48 s, and 30 s for its bad inputs).

Not run: CI on 6c573e4 itself (the own checks ran the pin comparison, the
gate proofs and the new bad layouts on it), and the board-edge range (last
measured on release 4.1, run 030).
