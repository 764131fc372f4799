Run 006: first whole sign-off
=============================

``make signoff`` rebuilt the chip from an empty ``build/flow`` to the GDS
and the hand-off views, ran the sign-off command on it and then the project's
own checks. The layout was that of run 005. The sign-off run took 37 min,
29 min of it in DRC.

.. code-block:: text

   PASS  lvs          25 of 25 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1757 s
   PASS  slack        39 of 39 items passed, 50 s
   PASS  clocks       22 of 22 items passed, 107 s
   ERROR rtl          0 of 1 items passed, 8 s
         error run: yosys exited with 1: .../final.v:122387: ERROR: Cannot add cell
         `\tx_clock_leaf_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 48 s
         fail slow_1p08V_125C: 4 of 36561 loaded nets have no or partial parasitics
         (unrouted or open?): tx_clock_leaf_0, tx_clock_leaf_1, tx_clock_leaf_2, tx_clock_root
   FAIL  routing      5 of 6 items passed, 260 s
         fail top_layer: 60 nets above Metal5: clk_core on TopMetal2 at 1201.000 2954.000 um, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL evb (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
   crossings, routing, power, ir, parasitics, record

Two faults of the layout flow, and one missing record, account for every
failure.

* The clock tree stage named the buffers of the DAQ output branch exactly
  like the nets they drive. A netlist reader refuses a cell and a net of one
  name, so the final netlist could not be read by rtl, equiv, structure,
  crossings, gatesim, power and ir, and the extraction left those four nets
  without parasitics. The buffers are now called ``tx_clock_*_buffer``.
* The port terminals sat on TopMetal2 at the bond pads, where the
  specification's routing limit counts them as signals on the grid layers.
  The bond pad carries its pin on every layer from Metal2 up, so the
  terminals are now drawn on Metal5.
* runs/signoff.csv did not exist yet, so the record check had nothing to
  compare with. The next whole run is made with ``--record``.

On a copy of the project with both flow fixes, ``signoff run --only
routing,rtl,structure,crossings,equiv,parasitics,gatesim,power,ir`` passed
all nine checks (gatesim 20 of 20, static drop 0.112% on VDD and 0.125% on
VSS, power 77.8 mW of which 59.6 mW in the pads).

The own checks all passed but the drop table, which found no drop items
because the ir check had not run:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
     - limit
   * - per-port spread (worst port)
     - 0.547 ns
     - 0.206 ns
     - 0.6 ns
   * - DAQ outputs against tx_clk's falling edge
     - -0.113 to +1.023 ns
     - -0.038 to +0.656 ns
     - within 1.5 ns
   * - tx_clk high and low at the pin
     - 4.837 / 5.163 ns
     - 4.686 / 5.314 ns
     - reported
   * - DAQ margin before and after its capture edge
     - 4.128 / 4.725 ns
     - 4.653 / 4.648 ns
     - 3.5 ns
   * - clk_core skew, latest insertion
     - 0.344 ns, 3.140 ns
     - 0.145 ns, 1.312 ns
     - 0.6 ns, 3.5 ns
   * - rx_clk skew (worst), latest insertion
     - 0.104 ns, 2.148 ns
     - 0.037 ns, 0.867 ns
     - 0.5 ns, 3.5 ns

The scan shift check passed on all four chains (1,602, 1,602, 1,602 and
1,601 flops), the reset check on the RTL and the final netlist, both
latencies (3 receive cycles, 71 core cycles at WINDOW_TIME 64) and the
floorplan rules on the final DEF.

The per-port table was first run with the layout flow's own extraction,
which gives every port net 1.6 pF from the pad and bond pad pin shapes and
so a 1.2 to 1.6 ns board edge at the pad. The pad's falling delay then
grows to 1.43 ns and the spread reads 1.7 ns at slow. Sign-off's
extraction gives the port nets no wire parasitics, only the pins' own
capacitance, and the figures above are from sign-off's parasitics. A board
trace with a slow edge would use up more of the budget than this shows, so
the table holds only for edges as fast as the sign-off driver makes them.
