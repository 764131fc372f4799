Run 028: the receive strip, receive spare groups and the release 4.1 candidate
===============================================================================

Release 4.1 holds the receive side in place between layouts, adds spare
groups on the receive clocks and keeps the merger's copy gate of run 027.
The strip and the spare groups were built side by side, each in a checkout
of its own at 4 threads, and then merged into the candidate, which was
built from synthesis in the working checkout at 8 threads.

Receive strip
-------------

The test of the strip is two layouts from different netlists, release 4.0's
(631163c) and the new one with ``head_fresh``, each measured with
``signoff run ... --only clocks`` and ``scripts/port_skew.tcl`` on
sign-off's parasitics. The strip alone (placing and fixing the balancing
stages, muxes, capture flops and capture branches before global placement)
kept the spread within 7 ps, but sign-off's ``clocks`` margin still moved
by +53 ps on port 1 and -50 ps on port 2. Three causes were found and
fixed, in this order:

.. list-table::
   :header-rows: 1

   * - cause, read from the trees and routes
     - fix
   * - the tree builder chose second-level cells from buf_1 to buf_16, put
       four to six buffers under the first buffer and sized the leaves
       differently; the capture trim picked other sizes on ports 1 and 3
     - one cell per tree level below the first buffer (``RX_TREE_CELLS``),
       the first buffer held as buf_16 on its site, and the trim's starting
       sizes kept where both margins allow
       (``CAPTURE_HELD_CLOCK_MARGIN``)
   * - the mux output net and a frame stage's output changed layers
       between the layouts (Metal2/3 in one, Metal4/5 in the other), 11 to
       12 ps
     - fixed routing layers for the strip's nets and the receive trees
       (``STRIP_ROUTING_LAYERS``, ``RX_TREE_ROUTING_LAYERS``)
   * - the trees' mean arrival still differed by up to 25 ps with the
       cells held
     - a trim of the trees' second level towards ``RX_TREE_DISTANCE``
       (0.445 ns), at global route and again in the last stage

On the final flow (commit 0380909) the two layouts read:

.. list-table:: Release 4.0's netlist / release 4.1's netlist
   :header-rows: 1

   * - port
     - spread slow (ns)
     - spread typical
     - spread fast
     - ``clocks`` margin slow (ps)
     - typical
     - fast
   * - 0
     - 0.567 / 0.569
     - 0.452 / 0.452
     - 0.273 / 0.274
     - 149.9 / 140.9
     - 273.6 / 267.3
     - 388.6 / 384.2
   * - 1
     - 0.567 / 0.572
     - 0.453 / 0.456
     - 0.274 / 0.276
     - 156.7 / 155.8
     - 291.7 / 290.7
     - 411.4 / 410.3
   * - 2
     - 0.569 / 0.575
     - 0.454 / 0.458
     - 0.275 / 0.277
     - 156.0 / 154.1
     - 289.2 / 287.9
     - 408.6 / 406.9
   * - 3
     - 0.572 / 0.571
     - 0.456 / 0.455
     - 0.276 / 0.275
     - 154.6 / 157.4
     - 286.4 / 283.3
     - 404.7 / 398.5

The largest moves are 6 ps of spread and 9.0 ps of ``clocks`` margin, both
on port 0, whose second-level buffers are all large already, so the trim
stops at 0.458 ns against its 0.445 ns target. A target of 0.455 ns was
tried and dropped: it moved port 0 by 11.8 ps at typical and 12.1 ps at
fast, since the trim times the slow corner only. Three rebuilds at 4
threads gave the same DEF. Release 4.0 read 77.5 / 72.4 / 141.1 / 96.5 ps.

Receive spare groups
--------------------

Each port has a spare group on its own ``rx_clk`` tree and synchronized
reset, and a second one where one group cannot reach every receive
register within 500 um. On the first layout with them, built without the
strip, ports 0 and 3 needed two groups. Sign-off's ``clocks`` margins read
98.9 / 94.5 / 134.2 / 79.2 ps there, a full ``signoff run`` passed every
check but ``rebuilt`` and ``record`` (the committed spare list and rows of
release 4.0), and the own checks passed 23 of 23.

Candidate
---------

The first candidate (commit 94943a0 and its merges) read +0.037 ns of hold
at fast at sign-off, under the 0.050 ns goal, from
``u_core.u_merger.config_data[14]`` to the map SRAM's ``A_DIN[14]``. The
last stage had padded that end to its 0.09 ns margin on estimated wires.
After the stage's own reroute its extraction read 0.061 ns, and sign-off's
extraction put 12 fF less on the flop's long output net, so the path ran
21 ps faster:

.. code-block:: text

   flow, own extraction    config_data[14]/Q  0.108 pF  0.277 ns   slack 0.061
   sign-off                config_data[14]/Q  0.096 pF  0.254 ns   slack 0.037

``ECO_HOLD_MARGIN`` went from 0.09 to 0.12 ns to carry the reroute's loss as
well as the extraction difference. The stage then padded 357 cells instead
of 28, and sign-off read +0.113 ns of hold, with setup unchanged at
+0.157 ns and the spread and ``clocks`` margins moved by 1 ps at most.

The candidate (commit 22f6b51, built from bf9692d's flow, the same DEF) was
read by sign-off's ``clocks``, ``slack`` and ``power`` checks at both grades
and written into ``runs/signoff.csv`` with ``--record`` (``design``,
``bench``, ``size``, ``placement``, ``routing``, ``slack``, ``sdc``,
``constrained``, ``exceptions``, ``power``, ``goals``):

.. list-table::
   :header-rows: 1

   * - figure
     - 100 MHz
     - 111 MHz
   * - setup / hold
     - +0.157 / +0.113 ns
     - +0.157 / +0.113 ns
   * - ``clocks`` margin, ports 0 to 3
     - 140.9 / 155.8 / 154.1 / 157.4 ps
     - the same
   * - core power on the workload, typical
     - 14.582 mW
     - 14.784 mW
   * - receive spares and ties in the split
     - 105 cells, 0.023 mW
     - 105 cells, 0.023 mW
   * - synthesized cells / wire length
     - 27,044 / 2,356,970 um
     - the same

On this placement port 0 needs two receive groups and ports 1 to 3 one
each, 105 cells with 10 flops. The spare list puts the farthest receive
registers 360.4, 344.9, 434.6 and 470.3 um from their groups (the spare
step's own report, on the placed design, read 360.5, 346.2, 435.2 and
468.2 um), and the chains hold 1,626,
1,624, 1,624 and 1,624 flops. The ``clocks`` margins equal those of the
strip's trial layout of the same netlist at 4 threads. The goals of both
configurations were set at these core figures, 14.59 and 14.79 mW. Release
4.0's goals were 14.78 and 15.40 mW, so release 4.1 meets them with its
receive spares in.

Not run on the candidate: DRC, LVS, antennas, IR drop, the views and the
own checks. The release run (run 029) runs them all.
