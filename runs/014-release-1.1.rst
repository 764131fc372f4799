Run 014: release 1.1
====================

Release 1.1 is commit 714177f, the capture branches of run 013 with the
view padding and the GDS written without dates. ``make signoff
SIGNOFF_ARGS=--record`` ran on a fresh clone of that commit, made beside the
working checkout so that sign-off found the locked limits, with an empty
build folder, synthesis included. It took 45 min 51 s and peaked at 7.2 GB:
1.5 min to the final database, 10 min for the GDS, 31 min of sign-off, in
which DRC (31 min) and LVS (19 min) ran side by side, and 4 min for the views
and the project's own checks. The layout came out the same
as run 013's trial 9 in every table, to the picosecond. The record file
``runs/signoff.csv`` is the one that this run wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1852 s
   SIGNOFF PASS evb: 30 passed; not applicable: frozen, rebuilt, levels, record
   READBACK PASS: every view agrees with its source
   checks: 17 passed, 0 failed

``lock`` found the limits file equal to the locked one. ``record`` is not
applicable in a run that writes the record, and ``frozen``, ``rebuilt`` and
``levels`` have nothing to judge in a flat design without an ECO
configuration.

.. list-table:: Release 1.0 and release 1.1, sign-off's parasitics, bond pad added
   :header-rows: 1

   * - figure
     - run 012 (1.0)
     - run 014 (1.1)
     - limit
   * - per-port spread at slow, ports 0 to 3
     - 0.609 0.588 0.612 0.594
     - 0.581 0.570 0.585 0.571
     - 0.6
   * - per-port spread at typical, ports 0 to 3
     - 0.418 0.424 0.435 0.444
     - 0.427 0.434 0.439 0.435
     - 0.6
   * - per-port spread at fast, ports 0 to 3
     - 0.246 0.247 0.257 0.256
     - 0.255 0.259 0.264 0.261
     - 0.6
   * - setup slack, func at slow / shift at slow
     - +0.152 / +3.851
     - +0.155 / +3.818
     - 0
   * - hold slack, worst of both modes and all corners
     - +0.051
     - +0.020
     - 0
   * - clk_core skew / latest insertion, slow
     - 0.290 / 2.986
     - 0.288 / 2.679
     - 0.6 / 3.5
   * - rx_clk skew / latest insertion, slow, worst port
     - 0.158 / 2.877
     - 0.331 / 2.672
     - 0.5 / 3.5
   * - DAQ window at slow, tx_clk high
     - -0.112 to +1.048, 4.177
     - -0.119 to +1.045, 4.178
     - 1.5
   * - power, of which pads
     - 74.2, 55.2 mW
     - 73.0, 55.2 mW
     -
   * - IR drop VDD / VSS
     - 0.119% / 0.117%
     - 0.104% / 0.126%
     - 3%
   * - cells placed, utilization
     - 35,495, 54.3%
     - 35,125, 54.1%
     -
   * - excepted endpoints
     - 13,380
     - 13,380
     -

Density after fill, from the kit's deck in sign-off's ``drc`` check: Activ
38.76%, GatPoly 17.37%, Metal1 50.05%, Metal2 43.46%, Metal3 51.58%,
Metal4 55.51%, Metal5 50.13%, TopMetal1 51.18% and TopMetal2 44.80%. The
function checks passed as in run 012: coverage 100% of 629 lines and 225
branches, 29 of 30 mutants and 20 of 20 in control logic (survivor 7),
24 of 24 gate simulations and 4 of 4 planted faults.

The capture trim chose ``sg13g2_inv_2`` with a ``sg13g2_buf_8`` rising-edge
buffer on ports 0, 2 and 3, and ``sg13g2_inv_1`` with ``sg13g2_buf_2`` on
port 1. Sign-off's ``clocks`` check reads the receive capture flops 0.480 to
0.573 ns from their clock's mean, against 0.6.

The views passed their read-back. The GDS view's checksum is
``7b85816fef779b3952100ecded0a8b75e46980102036adf1996aec4eb43442d0``, that of
the GDS that sign-off passed. Every rx arc of the timing models is 0.5 to
1.5 ps more pessimistic than sign-off at each corner, after padding of up to
25 ps, and the tx arcs are 146 to 390 ps pessimistic.

Nothing of the project's own checks misses, so ``signoff/pending`` holds no
row. What stays weak is listed in the README: the 15 ps left on the spread
at slow and the 0.027 ns left on sign-off's ``clocks`` check, the hold slack
of 20 ps at fast, and the ends of the board-edge range at slow (run 013).
