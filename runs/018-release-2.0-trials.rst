Run 018: release 2.0 trials
===========================

Release 2.0 is a second base layout: revision 1 merged into the sources,
the design revision on tie cells that metal can swap, and spare cells. Its
layout is made again from synthesis, so every figure of release 1.1 had to be
won back. The trials below ran the flow from synthesis in scratch build
folders and were judged with ``signoff run --only slack,clocks,electrical``
on a copy of ``signoff/evb.toml`` that names the trial's files, and with
``scripts/port_skew.tcl`` on sign-off's parasitics. On this machine the flow
takes about 75 s from synthesis to the final database at eight threads.

Trial 1: merged sources, no spares
----------------------------------

Synthesis gave 26,724 cells (release 1.1: 26,927). The flow of release 1.1
unchanged gave func setup +0.145 ns at slow, bound by the DAQ output
``tx_valid``, where release 1.1 had +0.155 ns on ``tx_data[0]``, and hold
+0.019 ns at fast. The capture branches' clock margins in sign-off's
``clocks`` check read 35, 181, 142 and 77 ps. A layout made again from
synthesis moves every figure by some picoseconds, so each goal needed a
cause that the flow controls.

Trial 2: spares, and the trim by two margins
--------------------------------------------

With 31 spare groups (651 cells, 1.8% of the placed cells) and the last
stage's new trim and hold margin, sign-off read:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.061669 ns, u_core.u_merger.in_record[69]$_DFF_PN0_/Q
                                to u_core.u_merger.pair_b_first[4]$_DFF_PN0_/D
   port_skew/func/slow_1p08V_125C/rx_clk0 0.59636 ns (at most 0.6)

The stage itself had read the same merger path at +0.291 ns. Timing the
same database with sign-off's SPEF gave +0.061 ns, so the gap lay in the
wires: the router's own extraction gives the path's nets about a third less
resistance than the open extractor with the kit's rules (616 against 889
ohm on one net), and sign-off adds 12% of capacitance for the slow corner.
The last stage now extracts the routed layout with the open tool, scales
the capacitance for the two RC corners as sign-off does, and repairs
register setup under a margin of 0.2 ns as well as hold under 0.09 ns.

Trial 3: extraction by the open tool, setup margin
--------------------------------------------------

Register setup came back to +0.203 ns and hold to +0.089 ns, but the
spread at slow read 0.584, 0.589, 0.583 and 0.575 ns, and port 1's margin
was 11 ps. Port 1's capture clock was 0.09 ns longer than port 0's, all of
it between the edge stage and the first capture buffer: the clock mux drove
48 fF at a slew of 0.163 ns, against 17 fF on port 0, because the tree
builder had put the receive tree's first buffer at its sinks' centre,
254 um east of the mux (release 1.1 had it 14 um away, by chance). A longer
capture clock widens both capture windows through the 5% derates.

Trial 4: the receive tree's first buffer beside its mux
-------------------------------------------------------

The clock tree stage now moves each receive tree's first buffer next to its
mux. This is the flow of release 2.0.

.. list-table:: Trials, sign-off's timer and parasitics, slow unless named
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
     - trial 3
     - trial 4
   * - func setup, worst (ns)
     - +0.145 (tx_valid)
     - +0.062 (merger)
     - +0.148 (tx_data[13])
     - +0.158 (tx_data[13])
   * - register setup (ns)
     - +0.303
     - +0.062
     - +0.203
     - +0.186
   * - hold, fast (ns)
     - +0.019
     - +0.075
     - +0.089
     - +0.091
   * - per-port spread, ports 0 to 3 (ns)
     - not timed
     - 0.582 0.589 0.583 0.574
     - 0.584 0.589 0.583 0.575
     - 0.572 0.575 0.579 0.573
   * - ``clocks`` margin, ports 0 to 3 (ps)
     - 35 181 142 77
     - 4 93 136 18
     - 21 93 136 20
     - 28 93 138 23

The smaller of each port's two margins in trial 4 is 28, 25, 21 and 23 ps,
above the 15 ps that release 1.1 kept. Port 3's ``clocks`` margin stays
under release 1.1's 27 ps. Its binding flop is ``fall_data[1]``, clocked at
2.398 ns against a mean of 2.975 ns over the port's receive tree, the latest
mean of the four ports (2.905 ns at release 1.1). Over the 75 choices of the
trim no size set gave port 3 more than 22 ps on both margins by the trim's
estimate (``reports/11_eco_capture_trim.txt``). Trial 5 gave the trim the
chain's first buffer as a fourth choice (``buf_1``, ``buf_2`` or ``buf_4``,
225 choices a port) in a scratch copy of the stage: port 3's estimate stayed
at 22 and 23 ps and the other ports chose as before, so the flow keeps three
choices.

Spare grid and seeds
--------------------

The spare groups cost clk_core skew at the tree stage. With placement
estimates at the tree stage, slow:

.. list-table:: clk_core skew and latest insertion at 8_cts (ns), by place seed
   :header-rows: 1

   * - seed
     - no spares
     - 5 x 7 grid
     - 6 x 7 grid
   * - 1
     - 0.264 / 3.213
     - 0.548 / 3.525
     - 0.341 / 3.191
   * - 2
     - 0.412 / 3.219
     - 0.320 / 3.258
     - 0.399 / 3.341
   * - 3
     - 0.423 / 3.102
     - 0.456 / 3.239
     - 0.324 / 3.251
   * - 4
     - 0.288 / 3.173
     - 0.446 / 3.553
     - 0.350 / 3.201

The 5 x 7 grid broke the 3.5 ns insertion limit on two seeds, so the flow
uses 6 x 7.

To count what the spares cost, trial 6 built the flow of trial 4 to the
final database with the spare step stopped after the revision ties, in a
scratch copy of the scripts, and sign-off's ``power`` and ``slack`` checks
and ``scripts/clock_tree.tcl`` judged it. Against trial 4 (the release
layout), the spare flops and their leaves cost 0.22 mW of clock power (5.277
against 5.056 mW on the workload) and 0.019 ns of clk_core skew at slow
(0.323 against 0.304 ns); total power was 74.40 against 73.04 mW. The 5 x 7 seed-1 column was run before the capture chain's
second buffer became a ``buf_8``.

Calibration of the trim
-----------------------

On release 1.1's final layout with sign-off's parasitics, the trim's clock
distance, computed as sign-off's item reads it, came out 7.2 to 8.6 ps low
over 100 size pairs: the router's timer gives the edge stage's NOR4 a
falling slew of 0.053 ns where sign-off's gives 0.030. Its spread came out
18 to 38 ps low against ``scripts/port_skew.tcl`` (median 34). The trim adds
the medians (``CAPTURE_CLOCK_OFFSET``, ``CAPTURE_SPREAD_OFFSET``). On that
layout, with the old chain of two ``buf_2``, port 2 could not reach 15 ps of
spread margin with any pair (14.6 ps), so the chain's second buffer became
a ``buf_8`` and the trim also chooses its size. The hold repair takes the
router's option to pad only the ends that miss the margin: without it, it
padded 1,118 ends on that layout where 13 cells met the margin.

All six revision ties
---------------------

The trial of release 2.0 re-ties bit 0 alone (2 to 3). To show that every
tie reaches the pins, the same stage re-tied all six bits (2 to 61) on the
trial 4 database in a scratch folder (``make rev3-final REV3_REVISION=61
REV3_DIR=...``): 12 nets changed, no cell added, moved or resized, no router
or antenna violation, no failing end. Sign-off's ``equiv`` and ``rtl``
passed against the RTL at revision 61, and ``equiv`` of the unchanged
release 2.0 layout against the same reference failed on exactly the six
framer bits that carry the field:

.. code-block:: text

   fail registers: 6 of 6408 registers' next states differ from the synthesised netlist:
   u_core.u_framer.send_record[16], u_core.u_framer.send_record[17], ... and 1 more

Not checked in these trials: DRC, LVS, power and the function group, which
the release run holds.
