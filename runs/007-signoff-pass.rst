Run 007: whole sign-off passes
==============================

With the two flow fixes of run 006 in (commit f20005b), ``make signoff
SIGNOFF_ARGS=--record`` redid every layout stage from the floorplan on
(synthesis was unchanged, so its content hash kept it), wrote the GDS and
views, and ran the sign-off command with ``--record``, which wrote
``runs/signoff.csv``. The RTL was the frozen one of commit 57fe4c6, and the
bench the ten-run bench of that time. The run took 37 min, 30 min of it in
DRC and 20 in LVS, side by side.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 86 s
   PASS  gatesim      20 of 20 items passed, 233 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  rtl          7 of 7 items passed, 349 s
   PASS  ir           2 of 2 items passed, 357 s
   PASS  lvs          25 of 25 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 1818 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   checks: 14 passed, 0 failed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.158 / +0.370 / +0.533 ns
   * - hold slack, func, slow / typical / fast
     - +0.183 / +0.114 / +0.080 ns
   * - setup and hold slack, shift, slow
     - +2.373 ns, +0.080 ns
   * - power on the workload, of which pads
     - 77.8 mW, 59.6 mW
   * - static drop, VDD / VSS
     - 0.112% / 0.125% (1.34 / 1.50 mV)
   * - cells placed, cell area, utilization as sign-off counts it
     - 36,267, 702,953 um2, 54.3%
   * - synthesized cells (logic cells)
     - 27,283 (25,979)
   * - wire length, vias, router violations
     - 2.218 m, 271,929, 0

.. list-table:: Own checks on the same layout, sign-off's parasitics
   :header-rows: 1

   * - check
     - slow
     - fast
     - limit
   * - per-port spread, worst port
     - 0.540 ns (port 2)
     - 0.204 ns (port 2)
     - 0.6 ns
   * - DAQ outputs against tx_clk's falling edge
     - -0.142 to +1.042 ns
     - -0.046 to +0.667 ns
     - within 1.5 ns
   * - tx_clk high / low at the pin
     - 4.862 / 5.138 ns
     - 4.695 / 5.305 ns
     - reported
   * - DAQ margin before / after its capture edge
     - 4.096 / 4.720 ns
     - 4.638 / 4.649 ns
     - reported against the 3.5 ns that the specification derives
   * - clk_core skew, latest insertion from the pad
     - 0.167 ns, 3.131 ns
     - 0.085 ns, 1.311 ns
     - 0.6 ns, 3.5 ns
   * - rx_clk skew (worst), latest insertion
     - 0.100 ns, 2.151 ns
     - 0.037 ns, 0.868 ns
     - 0.5 ns, 3.5 ns

The scan shift check passed on all four chains of the final netlist and
failed on each of its seven bad netlists; the reset check passed on the RTL
and the final netlist and failed on its bad copies; the latency bench read 3
receive cycles and 71 core cycles at WINDOW_TIME 64 (limits 6 and 72); the
floorplan rules held on the final DEF. The full tables are in ``doc/tables``.

What the run notes as left out: glitch power (the activity comes from a
zero-delay run), metal density (Activ and GatPoly fill are not drawn), the
inside of the kit's SRAMs and pads, four compare points of the rtl check
that rest on 20,000 random cycles (``u_core.u_window.veto_count``), and the
two DAQ multicycles, which sign-off leaves to the project. The bench now
asserts that no DAQ output changes while ``tx_clk`` is high, which is what
those multicycles rest on; a patch that launches the output register on the
falling edge makes every run fail that assertion
(``tests/cases/checks/daq_launch_edge.patch``, listed under ``[[fault]]``).

After this run only the bench changed (three cases for mutant survivors, a
test-mode run, the DAQ assertion). A function-only run on the final commit
covers those; see the runs table.
