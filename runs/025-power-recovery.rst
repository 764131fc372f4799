Run 025: power recovery trials for release 4.0
==============================================

Release 4.0 is to take core power out of release 3.0 without changing the
function, a pin or any target. Run 024 showed where release 3.0 spends it:
18.19 mW of core at 100 MHz typical, of which 10.18 mW in registers and
5.11 mW in the clock network. Counted on its report, the 1,699 ``clk_core``
flops on ungated clocks drew 6.80 mW (4.0 uW each) against 1.53 mW for the
4,093 gated ones (0.37 uW each). The 10% target is 16.37 mW at 100 MHz and 17.04 mW at
111 MHz (EVB specification, Power).

Every trial ran in the working checkout. Steps A and D were built from
synthesis and the others from the floorplan, each to the final database, and each layout
was then judged by sign-off's own checks at both grades:

.. code-block:: text

   signoff run signoff/evb.toml     --only power,slack,clocks --out ...
   signoff run signoff/evb_111.toml --only power,slack,clocks --out ...
   python3 scripts/power_split.py FOLDER build/flow/final.v

Step C2's runs added ``electrical``. Core power is ``power_mw`` less
``pad_power_mw``, as the new goal reads it. Every figure below is from these
runs, at typical on the workload, unless the table says otherwise.

Step A: clock gates in the RTL
------------------------------

Run 024's split put the merger's registers at 2.85 mW against 0.23 mW of
its logic, and 697 of the merger's flops sat on ungated clocks (2.72 mW).
The window entries added 240 ungated flops (0.99 mW), and each queue's read
side 74 (0.28 mW). All of these loaded their own value again in most cycles.
Commit 2252da0 puts a gate on each group, with an enable that is the
condition under which the register can change:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - enable
   * - merger head copies (``in_record``)
     - 240
     - the head was popped or not valid in the last cycle
   * - merger keys
     - 128
     - a new copy, a floor load or a change of the timed flag
   * - merger low halves and configuration data
     - 106 and 32
     - a new copy
   * - merger empty counts
     - 96
     - the count is not zero, or the port is empty and not in reset
   * - window entry state and compare flags
     - 240 (one gate an entry)
     - write, leave, veto, number load or a broadcast
   * - window slot pointers
     - 48
     - a record is written into the window (write slot) or released
       (oldest slot)
   * - queue fetch and pop pointers
     - 30 a queue
     - ``read_issue``, a pop or the end of a port reset drain

The first layout with the gates read 14.933 mW of core power at 100 MHz, but
the total rose to 74.86 mW and the pads to 59.928 mW.

Step B: scan chains end on a spare flop
---------------------------------------

The pads had grown by 6.7 mW with nothing changed on the DAQ link. A ``scan_out`` pad
shows the last flop of its chain in normal operation too, into 10 pF. On
step A's netlist the stitching ended three chains on DAQ output flops
(``tx_data[3]``, ``tx_data[12]`` and ``tx_data[15]``), so those three pads
toggled with the DAQ data. Commit 4fcaca4 ends each chain on a spare flop of
its quarter, the one that adds the least wire, and the stitch stops if a
quarter has none. A spare flop's D is tied low, so it holds still while
``scan_en`` is low. The pads went back to 53.132 mW and the core read
14.801 mW.

Step C: power recovery in the last stage
----------------------------------------

Logic and repair buffers take about 1.8 mW of the core. The last stage now
runs ``repair_timing -recover_power`` on every path with setup slack above
``RESIZE_SETUP_MARGIN`` at slow and 9.0 ns, with the DAQ branch, the receive
units with their capture branches and balancing stages, the clock muxes, the
spares and the revision ties held (EVB specification, Power).

At a margin of 0.3 ns (C1) the router took the whole step back and resized
nothing, because the worst slack, 0.166 ns at the DAQ outputs, lay under the
margin. At 0.12 ns (C2, commit 02f8643) it resized 1,191 cells (1,032 down,
159 up) and inserted 3 buffers. The final setup repair then upsized 70 cells
for its 0.2 ns margin, and the router routed 2,469 nets again with no
violation. Core power fell by only 0.026 mW at 100 MHz, to 14.775 mW,
because the logic's share is small and most of its cells are already at the
smallest size. We kept the step, since setup and hold stay well above the
goals of +0.050 ns.

Step D: tree builder without buf_16 and buf_1 (not kept)
--------------------------------------------------------

The trunk of the ``clk_core`` tree used ``sg13g2_buf_16`` stages of about
0.55 mW, so we tried ``clock_tree_synthesis -buf_list {buf_2 buf_4 buf_8}``
on top of step C2. The tree came out with more stages and buffers, and the
clock network rose from 4.779 to 4.878 mW. Core power read 14.835 mW, setup
lost 0.017 ns and port 0's ``clocks`` margin fell to 44 ps. The change was
dropped, and the tree builder keeps its own choice of buffers.

Figures
-------

.. list-table:: Trials of run 025 against release 3.0 (runs 023 and 024), typical workload unless named
   :header-rows: 1

   * - step
     - core, 100 / 111 MHz (mW)
     - pads, 100 MHz (mW)
     - setup / hold (ns)
     - spread at slow, ports 0 to 3 (ns)
     - ``clocks`` margin, ports 0 to 3 (ps)
   * - release 3.0
     - 18.186 / 18.936
     - 53.215
     - +0.147 / +0.091
     - 0.579 / 0.575 / 0.579 / 0.569
     - 105.5 / 98.1 / 105.0 / 104.5
   * - A, clock gates
     - 14.933 / 15.560
     - 59.928
     - +0.168 / +0.091
     - 0.566 / 0.587 / 0.584 / 0.575
     - 37 / 57 / 140 / 123
   * - B, chains end on a spare flop
     - 14.801 / 15.418
     - 53.132
     - +0.166 / +0.091
     - 0.572 / 0.557 / 0.577 / 0.569
     - 79 / 77 / 138 / 97
   * - C1, recovery at 0.3 ns
     - taken back, as B
     -
     -
     -
     -
   * - C2, recovery at 0.12 ns
     - 14.775 / 15.394
     - 53.132
     - +0.166 / +0.086
     - not measured
     - passed, not read out
   * - D, no buf_16 or buf_1 (dropped)
     - 14.835 / not run
     - 53.132
     - +0.149 / +0.085
     - not measured
     - port 0: 44

The setup and hold figures are the same at both grades, since the worst
setup end is a DAQ output, timed against ``tx_clk``. On step C2's layout
sign-off read at 100 MHz:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 66 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  clocks       22 of 22 items passed, 139 s
   PASS  power        7 of 7 items passed, 179 s
   figures: power_mw=67.907 period_ns=10 setup_slack_ns=0.16592 hold_slack_ns=0.086374

At 111 MHz the same four checks passed, with these figures:

.. code-block:: text

   figures: power_mw=70.981 period_ns=9 setup_slack_ns=0.16592 hold_slack_ns=0.086374

Against release 3.0 the total fell from 71.401 to 67.907 mW at 100 MHz and
from 74.608 to 70.981 mW at 111 MHz. Core power fell by 18.8% at 100 MHz
and 18.7% at 111 MHz. The split of step C2's runs gives the groups:

.. list-table:: Core by group, 100 MHz typical workload (mW)
   :header-rows: 1

   * - group
     - release 3.0
     - step C2
   * - clock network
     - 5.113
     - 4.779
   * - registers
     - 10.180
     - 7.032
   * - logic
     - 1.683
     - 1.755
   * - SRAM macros
     - 1.210
     - 1.209

The 707 ``clk_core`` flops still on ungated clocks draw 2.98 mW, and the
5,103 gated ones 2.20 mW. By unit at 100 MHz the merger fell from 3.71 to
1.55 mW, the window from 3.41 to 2.57 mW, the clocks and resets from 2.64 to
2.55 mW and each queue from about 1.2 to about 1.09 mW. The clock network
has 1,750 cells against 1,403, the new gates among them, and still draws
less. The rest of the core hardly moved.

The SRAMs are left as they were. Their enables already follow the accesses,
so they take 1.21 mW on the workload and 0.54 mW in run 024's idle case. An
estimate of about 5 mW for the SRAMs, made before run 024, does not hold.

Sign-off's goal on core power, added in commit a441803, holds the figures
that step C2 reached: at most 14.78 mW at 100 MHz and 15.40 mW at 111 MHz.

Function
--------

Every enable of step A is the condition under which its register can
change, so no output may move by a cycle. ``scripts/compare_pins.py``
checks this: it simulates 25b058d's RTL and the new RTL under the locked
testbench on its twelve runs at each grade and on the idle case at each
grade (28 runs), records every change of every ``evb_chip`` port with its
time, and compares them. All 28 runs were identical. With
``tests/cases/checks/stat_drop_one_cycle_late.patch`` applied, which delays
``stat_drop`` by one register, 6 of the 28 runs differ and it fails.
``tests/cases/checks/bad_pins.py`` also sees it fail on a missing reference
commit, a missing run, a missing RTL file and a time-out.

What failed or went unchecked
-----------------------------

- Step C1 changed nothing, and step D was dropped.
- On step A's layout port 1's spread at slow read 0.587 ns, over the 0.585 ns
  goal and under the 0.6 ns limit. The capture flops had moved by a row or
  two with the new placement. Step B's placement read 0.557 ns, and the
  capture trim kept both of its margins at 0.015 ns or more on every port.
  Nothing in the flow holds the spread against a new placement, so this
  stays an open item.
- The spread and the ``clocks`` margins were not read out for step C2, whose
  ``clocks`` check passed. The power recovery holds the receive side's cells.
- Only ``power``, ``slack`` and ``clocks`` (and ``electrical`` for C2) ran on
  the trials. No bench, equivalence, DRC, LVS, IR drop or own checks ran on
  these layouts, and no fast-corner or idle figure of release 4.0 was taken.
  The release run (run 026) is to give them.
- Glitch power is not in any figure, because the activity comes from a
  simulation without cell delays.
