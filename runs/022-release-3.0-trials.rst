Run 022: release 3.0 trials, the new base closed at 9.0 ns
==========================================================

Release 3.0 is one new base layout with revision 3 in the sources (commit
d2615e0), signed off at two grades: ``signoff/evb.toml`` with ``clk_core`` at
10 ns and ``signoff/evb_111.toml`` at 9.0 ns. The constraints read the core
period from ``CORE_PERIOD_NS`` (commit 965699a), which each configuration's
modes set and the layout flow sets to 9.0, so the layout is closed at the
faster grade. Every trial below ran the whole flow from synthesis at 8
threads, except trial 2, which ran at 4 threads in a separate checkout.

Paths at 9.0 ns before any change
---------------------------------

Trial 1 is release 2.0's flow unchanged on the merged sources at 9.0 ns
(commit 965699a). We read the paths after clock tree synthesis (the first
timing with propagated clocks), after global route and on the final
database, in the router's own timing at slow, worst end of each group:

.. list-table:: Trial 1, worst slack at slow by path group, ns
   :header-rows: 1

   * - group
     - after clock trees
     - after global route
     - final
   * - ``clk_core`` (merger, ``pair_*_first`` and ``crosstalk_pair``)
     - +0.55
     - +0.34
     - +0.36
   * - ``tx_clk`` (DAQ output ``tx_data[4]``)
     - +0.14
     - +0.13
     - +0.14
   * - ``rx_clk0`` to ``rx_clk3`` (capture flops)
     - +2.14 to +2.18
     - +2.12 to +2.16
     - +2.31 to +2.39
   * - asynchronous (reset recovery)
     - +2.93
     - +2.91
     - +3.05
   * - path delay (status and scan outputs, 9.0 ns bound)
     - +1.86
     - +2.55
     - +2.94

Before clock tree synthesis, with ideal clocks, the timing read -0.97 ns at
slow on 46 ends. We did not read those ends one by one, since every one of
them was gone once the trees gave the clock latencies. Trial 1's congestion was not kept. On the candidate, global route ended
with 11 gcell edges one track over (ten on Metal2, one on Metal4) and none
of the die above capacity, which the detailed router cleared. The DAQ output paths compare with the
falling edge of ``tx_clk`` that their own ``clk_core`` edge makes, so they
do not move with the period. Nothing called for a change to the RTL, the
synthesis target or the floorplan. Sign-off timed trial 1 at 9.0 ns with
+0.128 ns setup and +0.090 ns hold (``--only
slack,clocks,electrical,sdc,constrained,exceptions``). The whole ``evb``
run at 10 ns passed 30 checks. It failed ``rebuilt`` (the spare list was
release 2.0's) and ``record`` (the rows were release 2.1's), as expected for
a new layout.

Two things in trial 1 did need fixing. Sign-off's ``clocks`` margin on the
capture flops at slow read 39 / 100 / 81 / 27 ps on ports 0 to 3, and port 3
was at the goal's edge again. The spare groups came out at 29 instead of
release 2.0's 31. Detailed placement found no room in four west grid cells,
which receive-domain registers had filled, and the farthest clk_core
register lay 474 um from a group.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clocks`` margin at slow, ports 0 to 3 (ps)
     - result
   * - 1
     - release 2.0's flow at 9.0 ns
     - 39 / 100 / 81 / 27
     - setup +0.128, hold +0.090 ns; 29 spare groups
   * - 2
     - the receive tree's trunk buffer taken out (4 threads)
     - 61 / 80 / 81 / 83
     - port 3's mean arrival 2.962 to 2.856 ns
   * - 3
     - trial 2 with the spare groups at release 2.0's places
     - 52 / 88 / 105 / 22
     - port 3's mean arrival 2.986 ns; 31 groups plus one
   * - 4
     - trial 3 with the first buffer given the trunk's cell
     - 106 / 98 / 105 / 105
     - setup +0.147, hold +0.091 ns; the candidate

Trial 2. The tree builder builds each receive tree below its clock mux as
part of the ``clk_core`` tree. On ports 0 and 3, whose queue write sides
reach furthest east, it put the first buffer at the mux and had it drive one
``sg13g2_buf_16`` trunk at the sinks' centre, 385 um east on port 3, which
drove the branches back west. Those two trees had one level more than ports
1 and 2, about 0.11 ns on every tree flop, which put port 3's mean arrival
furthest from its capture flops. The clock tree stage now moves the trunk's
loads onto the first buffer and removes the trunk (``FLW-0078`` in the log).

Trial 3. Global placement now leaves a 90 x 72 um box free at each of
release 2.0's 31 group centres, and detailed placement puts the groups there
in release 2.0's numbering. A box of the group with 20 um on each side was
too small, because placed cells overlap a blockage's edge and a
synchronizer's 20 um keep-out reached the group. All 31 went in, and the
unit rule added one beside the map unit, whose registers no longer lie
beside a kept group. The farthest clk_core register is 339 um from a group.
The new placement moved port 3's queue write side, and with the first
buffer's own ``sg13g2_buf_8`` its tree's mean arrival went back to 2.986 ns.

Trial 4. The first buffer takes the removed trunk's ``sg13g2_buf_16``. The
larger cell loads the mux and slows the capture branch by about 37 ps at
slow, which the trim takes up. The tree's mean comes nearer the capture
flops, and both margins grow on every port. The same change at 4 threads
without the kept spare places read 103 / 98 / 91 / 129 ps.

The candidate
-------------

Trial 4 is commit 25b058d. On it, with sign-off's parasitics of the 111 MHz
grade:

.. list-table:: Candidate, slack of the long paths at slow (own timing on sign-off's parasitics), ns
   :header-rows: 1

   * - path
     - 10 ns
     - 9.0 ns
   * - map SRAM read into ``map_word``
     - +1.467
     - +0.467
   * - queue SRAM read into ``read_data``, worst of the four ports
     - +1.631
     - +0.631
   * - merger head compare, ``in_record`` to ``pair_b_first``
     - +1.501
     - +0.501
   * - window entry compare flags (``crosstalk_pair``)
     - +1.658
     - +0.658
   * - DAQ output ``tx_data[4]``
     - +0.147
     - +0.147

.. code-block:: text

   port 0: ... sg13g2_inv_4 and sg13g2_buf_16 and sg13g2_buf_8 chosen, margins 0.014 (spread) and 0.103 (clock)
   port 1: ... sg13g2_inv_1 and sg13g2_buf_8 and sg13g2_buf_8 chosen, margins 0.021 (spread) and 0.095 (clock)
   port 2: ... sg13g2_inv_4 and sg13g2_buf_16 and sg13g2_buf_8 chosen, margins 0.013 (spread) and 0.103 (clock)
   port 3: ... sg13g2_inv_4 and sg13g2_buf_8 and sg13g2_buf_8 chosen, margins 0.026 (spread) and 0.105 (clock)

   corner port   flops   low (ns)  high (ns)     spread    limit  result
   slow   0         10     -0.807     -0.228      0.579      0.6  pass
   slow   1         10     -0.766     -0.191      0.575      0.6  pass
   slow   2         10     -0.741     -0.162      0.579      0.6  pass
   slow   3         10     -0.795     -0.226      0.569      0.6  pass

The trim's own estimates put ports 0 and 2 1 to 2 ps over the 0.585 ns
goal. The per-port table on sign-off's parasitics reads 0.579 ns on both.

``scripts/exception_cover.py`` on the candidate, with sign-off's slow
parasitics, found no fault in func or shift at 10 ns or at 9.0 ns. The record
rows of both configurations were written on the candidate (``--record`` with
the design, bench, size, placement, routing, slack, sdc, constrained,
exceptions and power checks). Revision 3's metal-only rows left the record
file, since that configuration is gone. Both configurations read +0.147 ns
setup and +0.091 ns hold, since the worst ends do not move with the period.
Power on the workload is 71.40 mW at 100 MHz and 74.61 mW at 111 MHz.

Board-edge range
----------------

The two ends of the board-edge range of the integration notes (Clocks) were
measured again as in run 013, with the bond pad's capacitance replaced by
0.04 and 0.25 pF (``EVB_BOND_PAD_PF``), on the candidate with sign-off's
parasitics of the 111 MHz grade:

.. list-table:: Worst port's spread at the ends of the board-edge range, ns (limit 0.6)
   :header-rows: 1

   * - edge at the pad pin, slow, rising / falling
     - slow
     - typical
     - fast
   * - 1.218 / 0.940 ns (0.04 pF)
     - 0.791 (release 1.1: 0.776)
     - 0.556 (0.544)
     - 0.353 (0.344)
   * - 2.196 / 1.718 ns (0.25 pF)
     - 1.070 (1.091)
     - 0.519 (0.525)
     - 0.330 (0.332)

As on release 1.1, typical and fast meet the limit over the whole range and
slow meets it only near the design edge.

Not done
--------

Trial 2 ran at 4 threads, so its figures are not the 8-thread flow's. The
trials' databases are not kept, except the candidate's. No trial tried a
synthesis target below 9.0 ns, a changed density or an RTL change, since the
paths of trial 1 did not call for one.
