Run 013: capture branches of their own at the receive clock muxes
=================================================================

Release 1.0 missed the per-port spread at slow on ports 0 and 2 (0.609 and
0.612 ns against 0.6, run 012). On that layout the binding pair on both
ports is falling data into the falling-edge capture flops, whose window is
the early and late spread of two paths from the pads: 0.25 ns on the data
path and 0.34 ns on the capture clock path, which took 2.4 to 2.8 ns from
the pad pin. Of the clock path, about 0.8 ns lay below the clock mux.

We first looked at where that 0.8 ns came from. The receive trees were
already rooted at their mux outputs, and the tree builder balanced the
receive flops against the core flops for shift on the ``clk_core`` side, by
hanging each mux's ``clk_core`` input on a late core leaf (in shift the
receive flops were 0.4 ns after the core mean). The board clock's path never
carried that balance. The 0.8 ns was the receive tree's own: four or five
levels from the mux at the west pads across the 900 um of the port's SRAM
channel, with ``sg13g2_buf_1`` delay cells that levelled the capture flops
next to the mux under the 0.2 ns bound. A second tree-builder call on the
four mux outputs alone, with the bound at 0.4 ns and only ``sg13g2_buf_8``
and ``sg13g2_buf_16``, gave the same latency (0.39 to 0.82 ns by the tree
builder's estimate), so separate trees alone would not shorten the path.

What changed
------------

The capture flops now leave the tree. The clock tree stage takes each port's
rising-edge capture flops and its falling-edge clock inverter off the mux
output while the tree is built, and afterwards hangs them on a branch of
their own at the mux output: two ``sg13g2_buf_2``, then the inverter beside
a buffer for the five rising-edge flops. The same stage now starts every
receive stage at the core edge level with its own pad, puts the clock mux
right after its clock stage and places the ten capture flops among the
port's pads, so that every pad drives a short wire. Each mux's ``clk_core``
input gets a buffer of its own where the tree builder shared a leaf
(port 2). The tree bound is back at 0.4 ns, since the capture leaves no
longer depend on it.

The ECO stage now trims by the spread itself. For each port it times the
per-port table at slow, as ``scripts/port_skew.tcl`` does, for each of five
inverter sizes and five rising-edge buffer sizes, and keeps the smallest
spread (``reports/11_eco_capture_trim.txt``). The trim reads a bond pad of
0.123 pF on each receive input from a small SPEF, since both extractions
leave the port nets bare; without it the data stage's rising and falling
paths came out 0.2 ns apart, and the trim chose the wrong sizes (trial 3).

Trials
------

Each trial ran the layout flow from the release run's synthesis and was
judged routed, with ``signoff run --only slack,electrical,clocks`` on a copy
of the configuration that names the trial's DEF and ``scripts/port_skew.tcl``
and ``scripts/clock_tree.tcl`` on sign-off's parasitics.

.. list-table:: Routed trials, bond pad added, ns
   :header-rows: 1

   * - trial
     - spread at slow, ports 0 to 3
     - typical, fast (worst)
     - sign-off's ``clocks``, worst receive item (limit 0.6)
   * - 1: one ``sg13g2_buf_4`` branch, bound 0.2, old trim
     - 0.575 0.570 0.563 0.562
     - 0.408, 0.237
     - FAIL, 0.649 to 0.823 on all ports; own rx_clk1 skew 0.680 (limit 0.5)
   * - 2: as 1, bound 0.4
     - 0.576 0.577 0.579 0.562
     - 0.414, 0.244
     - FAIL, 0.645 to 0.683 on three ports
   * - 3: branch of ``buf_2`` and ``buf_4``, trim by spread without bond pad
     - 0.721 0.678 0.690 0.640
     - 0.421, 0.269
     - pass
   * - 4: as 3, trim with bond pad
     - 0.592 0.585 0.598 0.554
     - 0.416, 0.245
     - pass, 0.587
   * - 5: as 4, own buffer at each mux's ``clk_core`` input
     - 0.590 0.576 0.600 0.563
     - 0.410, 0.243
     - FAIL, 0.606 on rx_clk1
   * - 6: split branch (inverter beside a rising-edge buffer), both trimmed
     - 0.572 0.571 0.596 0.575
     - 0.464, 0.282
     - pass, 0.569
   * - 7: as 6, chain of two ``buf_2``
     - 0.581 0.570 0.585 0.571
     - 0.439, 0.264
     - pass, 0.573
   * - 8: as 6, chain of ``buf_1`` and ``buf_4``
     - 0.576 0.584 0.593 0.569
     - 0.460, 0.277
     - pass, 0.576

Trial 7 became the flow (commit c0a176d). Trial 9 repeated it at six
threads in place of three and gave the same tables to the picosecond.

.. list-table:: Before and after, slow unless named, ns
   :header-rows: 1

   * - figure
     - run 012 (release 1.0)
     - trial 9
   * - per-port spread, ports 0 to 3
     - 0.609 0.588 0.612 0.594
     - 0.581 0.570 0.585 0.571
   * - per-port spread at typical, worst
     - 0.444
     - 0.439
   * - per-port spread at fast, worst
     - 0.257
     - 0.264
   * - capture clock from the pad pin, early to late, rising and falling edge
     - 2.262 to 2.755, 2.266 to 2.827
     - 2.058 to 2.346, 2.006 to 2.364
   * - receive insertion from the pad pin, port 0 / 1 / 2 / 3
     - 2.626-2.784, 2.466-2.596, 2.742-2.877, 2.622-2.734
     - 2.322-2.625, 2.345-2.672, 2.332-2.586, 2.283-2.614
   * - receive skew, port 0 / 1 / 2 / 3 (limit 0.5)
     - 0.158 0.130 0.134 0.112
     - 0.303 0.326 0.254 0.331
   * - receive skew at fast, worst
     - 0.064
     - 0.168
   * - sign-off's ``clocks``, receive capture flops against their mean (limit 0.6)
     - 0.242 to 0.310
     - 0.480 to 0.573
   * - ``clk_core`` skew / latest insertion
     - 0.290 / 2.986
     - 0.288 / 2.679
   * - hold in shift, from any receive flop, fast
     - +0.079
     - +0.020 (queue 2 write pointer into its SRAM's address)
   * - hold in shift, into the synchronizers, fast
     - +0.112
     - +0.087
   * - crossings' 10 ns bound in func, worst slack receive to core / core to receive
     - 8.041 / 9.065
     - 8.083 / 9.069
   * - setup / hold, sign-off
     - +0.152 / +0.051
     - +0.155 / +0.020
   * - tx_clk high at its pin, DAQ window
     - 4.177, -0.112 to +1.048
     - 4.178, -0.119 to +1.045
   * - DAQ margin each side of its capture edge
     - 4.775 / 4.065
     - 4.777 / 4.059

The scan shift check passed on all four chains of trial 9's netlist, so the
lockup latches still cover every crossing from the receive flops into the
core flops. Hold in shift on those crossings is repaired by the clock tree
and ECO stages in shift mode; the figures above are after that repair.

What limits it now
------------------

Sign-off's ``clocks`` check holds every register on a port path within
0.6 ns of its clock's mean arrival, both counted from the clock source. At
the mux, the rising edge arrives about 0.35 ns after the falling one,
because the board driver's rising edge is slower and the stage's rising
NOR4 balances the pad's falling delay, and the 160 other receive flops sit
about 0.7 ns below the mux on the rising edge. The falling-edge capture
flops therefore need about 0.4 ns of branch below the mux, and every
nanosecond of it adds about 0.1 ns to the spread through the derates. With
one buffer (trials 1 and 2) the spread was 0.56 to 0.58 ns but the check
failed. Trial 7's branch leaves 0.027 ns on the check and 0.015 ns on the
spread at slow.

Board edge
----------

The two ends of the board-edge range, measured as before by the capacitance
added at each pad pin (0.04 and 0.25 pF, against 0.11 pF for the bond pad
alone), on trial 9's layout:

.. list-table:: Worst port's spread at the ends of the board-edge range, ns (limit 0.6)
   :header-rows: 1

   * - added at the pad pin
     - edge at the pad pin, slow, rise / fall
     - slow
     - typical
     - fast
   * - 0.04 pF
     - 1.218 / 0.940
     - 0.776 (run 011: 0.804)
     - 0.544 (0.548)
     - 0.344 (0.337)
   * - 0.25 pF
     - 2.196 / 1.718
     - 1.091 (1.154)
     - 0.525 (0.576)
     - 0.332 (0.371)

Typical and fast meet the limit across the range. Slow meets it only at the
design edge.

Not done
--------

The receive trees were not built in a tree-builder call of their own: the
second call on the mux outputs changed nothing (above), and the mux's
``clk_core`` input stays where the tree builder hangs it for shift. The
ECO stage's spread, on the flow's own extraction, reads 0.03 to 0.04 ns
below sign-off's, so it ranks the sizes but is not the figure that is
signed off.
