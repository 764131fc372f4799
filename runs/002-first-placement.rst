Run 002: first placement of the full chip
=========================================

The depth-24 netlist was taken through floorplan, pad ring, scan flop
replacement, power grid, global and detailed placement with ``make place``
(six threads). The run from an empty build folder takes about 15 s and gives
the same netlist and slack when repeated.

Floorplan
---------

The core follows from the synthesized cells at their scan twins' area plus
the nine SRAMs at 52%: (613,027 + 1,345,384) / 0.52 = 3.77 mm2, which is
1640.16 x 2298.24 um on the site grid (1:1.401). With two supply pads of
each kind on every side the west and south sides set the die at 2480 x 3280
um. One pair of each kind on those two sides gives 2401 x 3059 um, and the
pad count was cut there (two of each stay on the north and east sides).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells, synthesized
     - 26,969 (6,407 flops)
   * - cell area at scan area
     - 613,027 um2
   * - utilization as the plan counts it
     - 51.97%
   * - core, die
     - 1640.16 x 2298.24 um, 2401 x 3059 um
   * - global placement overflow
     - 0.0999
   * - placed design area (cells, repair buffers, SRAMs)
     - 2,008,454 um2 (53%)

Timing after placement
----------------------

Slow corner, ideal clocks, 5% derates, 0.3 ns setup uncertainty, parasitics
estimated from placement:

.. code-block:: text

   max_delay/setup group clk_core
   u_core.u_window.g_entry[9].u_entry.coincidence_pair$_DFF_PP0_/D   9.34   8.71   0.64 (MET)
   max_delay/setup group rx_clk0
   u_core.u_rx0.rise_frame$_DFF_PP0_/D                             19.36  19.00   0.36 (MET)
   max_delay/setup group tx_clk
   tx_data[14] (output)                                              1.20   4.95  -3.75 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - group
     - worst slack (ns)
   * - clk_core
     - +0.64 (window entry compare flags)
   * - rx_clk0 to rx_clk3
     - +0.36 to +1.00 (DDR capture from the pins)
   * - tx_clk (DAQ outputs)
     - -3.75, TNS -63.7 over 17 outputs
   * - hold, all groups
     - +0.67

Every negative path is a DAQ output. With ideal clocks the forwarded
``tx_clk`` carries none of its own inverter and pad delay, while the data
goes through its flop and the same 16 mA pad into 10 pF (about 4.5 ns). Once
the tree is built both come from one leaf, so the two differ only by the
flop's clock-to-output against the inverter. The DAQ window is judged from
the clock tree stage on, and no RTL change was made for it. Every path that
the RTL decides meets 10 ns with at least 0.36 ns to spare, inside the 5%
target.

Tables
------

The per-port skew and output tables (``scripts/port_skew.tcl``,
``scripts/output_table.tcl``) ran on this placement at slow and fast and
fail, as expected before a tree: each receive clock mux drives its whole
domain (168 sinks) with 2.9 ns of slew, so the port spread reads 1.17 to 1.34
ns at slow. They say nothing about the design until the clock tree exists.

Not checked here: routing, clock tree, IR drop, the electrical limits of
the output pads' outside pins at 10 pF (listed for sign-off under
``[[timing.macro_pin]]``).
