Run 010: per-port spread at the buf_2 board edge
================================================

The revised limits drive every input from ``sg13g2_buf_2`` in place of
``sg13g2_buf_8``, and the bond pad in front of each pad adds about 0.12 pF at
slow (specification, Port-net capacitance). The edge at a receive pad pin
goes from about 0.2 ns to 1.54 ns rising and 1.20 ns falling at slow, and
the pad's falling delay grows with it while its rising delay does not. On
the layout of run 007, with sign-off's parasitics of that run, the frozen
stage then misses the 0.6 ns spread at slow and at typical:

.. list-table:: Per-port spread on the run 007 layout, worst and best port, ns (limit 0.6)
   :header-rows: 1

   * - driver, port net
     - slow
     - typical
     - fast
   * - buf_8, pad pin only (as signed off in run 007)
     - 0.47 to 0.54
     - not run
     - 0.18 to 0.20
   * - buf_2, pad pin only
     - 0.80 to 0.85
     - 0.52 to 0.55
     - 0.35 to 0.36
   * - buf_2, pad pin and bond pad
     - 1.25 to 1.31
     - 0.72 to 0.76
     - 0.49 to 0.50

We made three different attempts, each judged on a routed layout with
sign-off's parasitics (``signoff run --only slack,electrical,clocks`` on a
copy of the configuration that names the trial's DEF, then
``scripts/port_skew.tcl`` at each corner). Every trial ran the whole layout
flow from synthesis at six threads, in about four minutes.

Attempt 1: a stage for the slow edge
------------------------------------

The frozen stage (two NAND4 and NOR4 pairs and two inverters) takes 0.95 ns
on its rising path and 0.37 ns on its falling path at slow. It was set for
a 0.55 ns pad difference, and the pad now needs about 0.9 ns. We first
rebuilt the stage in place on the run 007 database for a dozen chains and
timed each (internal wires as 1.5 fF each). A chain whose first NOR4 drives
an ``sg13g2_inv_16`` puts about 0.9 ns into one slow rising output and keeps
the falling path near 0.25 ns, so it adds less on-chip variation than more
gates would. The best chains came to 0.55 to 0.57 ns at slow on that
database.

Routed, the same stages gave 0.56 to 0.67 ns at slow and up to 0.50 ns at
typical. The ports differed by more than the chains did: the last NOR of a
stage drove wires of 10 to 100 um to its loads, which moved its rising delay
by up to 0.12 ns, and the tree builder hung each port's falling-edge capture
inverter at a different level, so the two capture clocks below the mux
differed by -0.03 to +0.25 ns from port to port.

Attempt 2: the capture clock
----------------------------

We then made the capture clocking alike for all ports. A buffer-only tree
(``-no_inverters``) removed the ports whose tree passed the two edges through
different transitions. A leaf of their own for the ten capture flops, and
then a chain of buffers of their own from the mux, made the ports alike
but moved the two capture edges against each other. Our spread then asked
for more rising delay in the clock stage, and sign-off's ``clocks`` check,
which holds the capture flops within 0.6 ns of their mean arrival, failed
as soon as the clock stage gave it (0.69 to 0.76 ns). The capture branch was
therefore dropped.

Attempt 3: placement, the data stage's driver, and a trim
---------------------------------------------------------

Every receive stage is now set out in one row that ends next to its loads,
and the data stage ends in an inverter pair (``sg13g2_inv_1`` into
``sg13g2_inv_4``) that drives the two capture flops. The data arrivals are
then the same at every port to a few picoseconds. With those stages the
spread was 0.573 to 0.594 ns at slow, 0.452 ns at typical and 0.266 ns at
fast, every port inside the limit. That layout missed hold in shift by
0.146 ns on the tester's inputs into the rising-edge capture flops, since the
shorter falling path brings the data in earlier than the core clock. The
``clk_core`` stage was therefore cut to one NAND4 and NOR4 pair, which takes
about 0.45 ns off every core clock path at slow and moves ``tx_clk``'s high
time at the pin from 4.56 to 4.20 ns (the DAQ keeps 4.75 and 4.08 ns on the
two sides of its capture edge, against the 3.5 ns that the specification
derives).

With that change the tree came out differently and the spread read 0.63 to
0.69 ns. The ECO stage now sizes each port's falling-edge capture inverter
so that the difference of the two capture clocks below the mux is nearest
-0.010 ns, the mean of the layout that met the spread (-0.005 to -0.017 ns
there, +0.044 to +0.087 ns in the layout that missed). That gave 0.62 to
0.66 ns, and a tree bound of 0.2 ns in place of 0.4 ns gave 0.588 to 0.612
ns with every sign-off check of the trial passing.

.. list-table:: Routed trials, sign-off's parasitics, bond pad added, ns (limit 0.6)
   :header-rows: 1

   * - trial
     - slow, best to worst port
     - typical, worst
     - fast, worst
     - sign-off slack, clocks
   * - attempt 1, stage near the pad, tree with inverters
     - 0.564 to 0.671
     - 0.502
     - 0.286
     - pass, pass
   * - attempt 2, buffer-only tree, capture branch of three buffers
     - 0.550 to 0.823
     - 0.515
     - 0.337
     - hold in shift -0.015, pass
   * - attempt 2, capture branch and more rising delay in the clock stage
     - 0.579 to 0.607
     - 0.459
     - 0.266
     - pass, clocks 0.76 (limit 0.6)
   * - attempt 3, stages next to their loads, data inverter pair
     - 0.573 to 0.594
     - 0.452
     - 0.266
     - hold in shift -0.146, pass
   * - attempt 3, shorter clk_core stage
     - 0.629 to 0.688
     - 0.510
     - 0.305
     - pass, pass
   * - attempt 3, capture inverter trim
     - 0.623 to 0.660
     - 0.450
     - 0.269
     - pass, pass
   * - attempt 3, trim and tree bound 0.2 ns
     - 0.588 to 0.612
     - 0.444
     - 0.257
     - pass, pass

What limits it
--------------

At slow the spread is set by falling data against the falling-edge capture
clock. Both go through the pad's falling delay of about 1.0 to 1.16 ns,
whose early and late values differ by 0.17 ns, from the 5% derates and from
the early and late board edges that the pad pin's capacitance range (0.195
to 0.244 pF) gives the buf_2. The two paths together take 0.34 ns from the
pads alone, and the rest of the clock path (stage, mux, tree and inverter,
about 1.2 ns) adds most of the remainder. No choice of stage moves that
floor, which came to 0.59 ns in the best layout. A shorter receive clock
path would, but the tree balances the receive flops against the core for
shift, and a capture branch of its own fails sign-off's clock check once the
stage is set for it.

After the release run, one more trial left ``sg13g2_inv_1`` out of the trim's
choices, since its slow edge widens the falling-edge clock's early to late
range. Ports 2 and 3 then came out at +0.061 and +0.091 ns from the target
and read 0.632 and 0.653 ns, so the trim keeps all five sizes. The closing
runs are run 011 and the release run 012, on the same layout. The trials'
databases are not kept.
