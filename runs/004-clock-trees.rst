Run 004: clock trees from the balancing stage
=============================================

The clock tree stage (``make cts``) was first run on the stitched placement
with the settings that the placement stages had left, and the tree builder
refused the root of clk_core::

   [WARNING CTS-9354] Clock net u_balance_clk_core.out gets no tree: dont_touch.
   [INFO CTS-0901]  Latency 34974.7 - 57708.4 ps, skew 22733.7 ps, largest slew at a register 66958.5 ps

The placement stages hold every net of the balancing stages dont_touch, so
that repair leaves their matched delays alone, and that took in the output
of the clk_core stage, which is the root of the whole core tree. The stage's
last inverter (``sg13g2_inv_1``) then drove the first level of buffers
itself. The output of a stage that roots a tree (``TREE_ROOT_STAGES``) is
now left free, and the stage's own wires stay protected.

The second run built a tree of 21 levels with clk_core at 3.94 ns from its
pad at slow, above the 3.5 ns of the specification. The path showed pad and
stage at 1.76 ns, where the specification plans about 1.2 ns:

.. code-block:: text

   1    0.02    0.48    0.52    1.46 ^ u_balance_clk_core.u_nor2/Y (sg13g2_nor4_1)
   1    0.01    0.18    0.25    1.71 v u_balance_clk_core.u_inv1/Y (sg13g2_inv_1)
   1    0.02    0.17    0.21    1.91 ^ u_balance_clk_core.u_inv2/Y (sg13g2_inv_1)

Placement had drawn ``u_inv1`` and ``u_inv2`` 87 and 162 um away from the
rest of the stage, toward the 6,400 sinks on the stage's output, and the
small gates drove those wires. The stage now sets every balancing stage out
in one row from its first gate before the tree is built, which brings the
``sg13g2_nor4_1`` back to 0.27 ns and the inverter to 0.09 ns, and pad and
stage to 1.27 ns.

Two more things went into the same run. The DAQ flops and the tx_clk
inverter get a branch of their own, one ``sg13g2_buf_8`` driving three
``sg13g2_buf_4`` leaves of six pins each (a single leaf would break the
fanout limit of 8), marked dont_touch so that the builder balances the rest
of the tree against it. And the receive trees are built through the test
clock muxes. The builder follows clk_core through a mux whatever its
select, so the receive flops hang below their mux and are balanced against
the core flops, which is what shift needs, while each receive tree below
its mux is balanced in itself for its board clock. Building the receive
trees apart, with the muxes' clk_core inputs taken off during the build, was
tried and dropped: it left the receive flops about 0.8 ns ahead of the core
flops in shift (2.2 to 2.5 ns against 2.9 to 3.3 ns from the ports), and the reconnected mux inputs put 0.47 pF on the
stage's inverter.

.. list-table:: Clock trees at slow, from the clock tree table (insertion from the pad pin, parasitics estimated from placement)
   :header-rows: 1

   * - run
     - clk_core insertion (ns)
     - clk_core skew (ns)
     - receive skew (ns)
     - setup WNS (ns)
   * - stage output dont_touch
     - 35.0 to 57.7 (tree builder)
     - 22.7
     - not built
     - -25.14
   * - root free, stage as placed
     - 3.94
     - 0.32 (tree builder)
     - 0.34 to 0.43 (timer, derates included)
     - -0.06
   * - stage in one row, DAQ branch, one tree
     - 3.29 to 3.42
     - 0.134
     - 0.062 to 0.087
     - +0.128

With the last tree the per-port spread is 0.36 to 0.40 ns at slow and 0.15
to 0.17 ns at fast (limit 0.6), and the DAQ outputs change between -0.14 and
+1.07 ns of tx_clk's falling edge at slow (limit 1.5), with 4.06 ns of DAQ
margin before its capture edge and 4.73 ns after it. These are figures on
estimated wires; run 005 has the routed ones.

Not checked here: the routed tree, and sign-off's own clock checks
(``clocks``), which only a whole sign-off run makes.
