Run 019: release 2.0
====================

Release 2.0 is commit 90b1281: revision 1 in the sources, the design
revision on tie cells, 31 spare groups, and the flow of run 018's trial 4.
``make signoff`` ran on a fresh clone of that commit, made beside the
working checkout so that sign-off found the locked limits, with an empty
build folder, synthesis included. It took 107 min 37 s and exited 0:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - release 2.0, synthesis to the final database
     - 2.0
   * - release 2.0, GDS
     - 10.8
   * - release 2.0 sign-off (DRC and LVS side by side, LVS 19)
     - 38.9
   * - release 2.0 views and their read-back
     - 1.0
   * - the project's own checks on release 2.0
     - 4.8
   * - trial: design file, synthesis at revision 3, metal-only stage
     - 0.2
   * - trial GDS
     - 9.9
   * - trial sign-off (DRC 36, LVS 21)
     - 36.4
   * - the project's own checks on the trial
     - 3.6

The layout came out the same as the candidate's in the working checkout,
DEF for DEF and GDS for GDS (sha256 3427ffa7...12bffae), so the record file
that was written on the candidate (commit 7dcc55a) held. Neither
configuration wrote the record file in this run.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 27 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb: 31 passed; not applicable: frozen, rebuilt, levels
   READBACK PASS: every view agrees with its source
   checks: 19 passed, 0 failed
   PASS  frozen       7 of 7 items passed, 182 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 18 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb_rev3: 32 passed; not applicable: rebuilt, levels
   checks: 23 passed, 0 failed

Release 2.0's ``lock`` check passed, so it is signed off at the locked
limits. Its ``equiv`` compares the layout with the RTL at revision 2, and its
faults include the lost time-out flag, which fails the bench.

Before and after
----------------

Release 1.1's column is run 017's rebuild of release 1.1 (the same layout
as run 014), and release 2.0's is this run, both with sign-off's
parasitics.

.. list-table:: Release 1.1 and release 2.0
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - synthesized cells, registers
     - 26,927, 6,407
     - 26,784, 6,408
   * - placed cells, of them spares; cell area; utilization
     - 35,125, none; 692,437 um2; 54.1%
     - 36,088, 657 (651 in groups, 6 tie partners); 706,237 um2; 54.4%
   * - wire, vias
     - 2.178 m, 263,174
     - 2.152 m, 266,176
   * - setup, func at slow / typical / fast (ns)
     - +0.155 / +0.369 / +0.533
     - +0.158 / +0.370 / +0.534
   * - worst register-to-register setup, func at slow (ns)
     - +0.226
     - +0.186
   * - setup, shift at slow / typical / fast (ns)
     - +3.818 / +6.259 / +7.467
     - +3.929 / +6.322 / +7.499
   * - hold, func at slow / typical / fast (ns)
     - +0.174 / +0.072 / +0.020
     - +0.201 / +0.129 / +0.091
   * - hold, shift at slow / typical / fast (ns)
     - +0.174 / +0.072 / +0.020
     - +0.201 / +0.129 / +0.091
   * - per-port spread at slow, ports 0 to 3 (ns)
     - 0.581 / 0.570 / 0.585 / 0.571
     - 0.572 / 0.575 / 0.579 / 0.573
   * - per-port spread at typical, fast (worst port, ns)
     - 0.439, 0.264
     - 0.450, 0.273
   * - sign-off's ``clocks`` item on the capture flops, ports 0 to 3 (ns,
       at most 0.6)
     - 0.528 / 0.573 / 0.480 / 0.556
     - 0.572 / 0.507 / 0.462 / 0.577
   * - smaller of each port's spread and clock margins (ps)
     - 19 / 27 / 15 / 29
     - 28 / 25 / 21 / 23
   * - DAQ window at slow (ns from tx_clk's falling edge)
     - -0.119 to +1.045
     - -0.137 to +1.042
   * - DAQ margins before and after tx_clk's rising edge, tx_clk high (ns)
     - 4.777 / 4.059, 4.178
     - 4.782 / 4.040, 4.176
   * - clk_core skew / latest insertion, slow (ns)
     - 0.288 / 2.679
     - 0.323 / 2.740
   * - rx_clk skew / latest insertion, slow, worst port (ns)
     - 0.331 / 2.672
     - 0.391 / 2.707
   * - static IR drop, VDD / VSS
     - 0.104% / 0.126%
     - 0.111% / 0.103%
   * - power on the workload, of which pads, of which clock
     - 73.007 mW, 55.246 mW, 5.034 mW
     - 74.398 mW, 56.088 mW, 5.277 mW
   * - excepted / timed endpoints
     - 13,380 / 46,141
     - 13,506 / 46,458
   * - DRC (with density), LVS, antennas
     - clean, 25 of 25, clean
     - clean, 25 of 25, clean
   * - coverage; mutants, all / control
     - 100%; 29 of 30 / 20 of 20
     - 100%; 28 of 30 / 20 of 20
   * - GDS sha256
     - 7b85816f...442d0
     - 3427ffa7...12bffae

Every per-port, output and clock table of release 2.0 differs from release
1.1's, since the layout was made again from synthesis.
``runs/019-tables-against-1.1.txt`` lists each changed line against release
1.1's; the port-net capacitances are the only lines that stayed. The spread
at slow improved on ports 0 and 2 and lost 5 and 2 ps on ports 1 and 3, all
within release 1.1's worst of 0.585 ns. The DAQ window moved by at most
18 ps. clk_core has 63 more flops (62 spare flops and the time-out flag's
register); the spare flops cost 0.019 ns of skew and 0.22 mW of clock power
against the same flow without spares (run 018). rx_clk0's skew rose from
0.303 to 0.391 ns because its tree's first buffer now sits beside the mux
(run 018, trial 4), within the 0.5 ns limit.

The register-to-register setup fell from +0.226 to +0.186 ns, on the
merger's path from ``in_record[69]`` to ``pair_b_first[0]``; the last stage
repaired it from +0.062 ns with a margin of 0.2 ns on the open extractor's
wires, and the worst func end is the DAQ output ``tx_data[13]`` at
+0.158 ns. Hold gained 0.071 ns at fast: the last stage padded the twelve
ends under 0.09 ns with six buffers and seven resized cells.

The 126 more excepted endpoints are 124 reset pins of the 62 spare flops
under the reset constraints that cover every core flop (``func.sdc`` line
21, ``shift.sdc`` lines 18 and 45), and two that were not traced; ``scripts/exception_cover.py``
found no fault in either mode on this layout (13 and 4 exceptions), which
means that no exception covers a path the specification times.

Mutants catch 28 of 30 and 20 of 20 in control logic. The survivors are
lost resets of release 1.1's window registers: mutant 7
(``broadcast_height``) and mutant 31 (``g_entry[4].u_entry.y``), whose
entry's data clock gate opens with every write and while ``rst_n`` is low,
so ``y`` is written before any use; the argument is written, not proved.

Metal-only trial
----------------

The trial's stage re-tied bit 0 from its tie-low cell to its tie-high cell
on release 2.0's final database, so status word 0 reads revision 3. Two nets
changed their pins, the bit's net and the stub net of the cell that now
drives nothing, with no cell added, moved, resized or removed, no router or
antenna violation and no failing end (``reports/eco_revision.txt``).
Sign-off's ``frozen`` check found no change of base layers (cells and fill),
ports, placement, clock tree, pins, pin order or outline against release
2.0's final DEF. Its goals:

.. code-block:: text

   cells_added | 0 (at most 0)
   cells_moved | 0 (at most 0)
   cells_resized | 0 (at most 0)
   cells_removed | 0 (at most 0)
   nets_rerouted | 1 (at most 10)

The router moved no other net: the two DEFs differ in the wiring of the two
changed nets alone, of which sign-off counts one as rerouted. Which of the
two it leaves out was not traced. The planted fault, in which the RTL still reads 2, fails
the bench at revision 3 on every run it reached:

.. code-block:: text

   revision_not_retied | caught by bench:run/test=workload,revision=3: BENCH FAIL 1170.0 ns:
   status word 0 08f0 gives design revision 2, expected 3

``equiv`` passed against the RTL synthesized at revision 3, and ``gatesim``
ran the bench at revision 3 on that netlist and on the trial's. The own
checks on the trial held every clock, receive-band and DAQ output net to
release 2.0's wires and found all nine tables equal line for line:

.. code-block:: text

   held nets: 1496 clock, 7967 receive band, 104 DAQ output
   held nets with other wires: 0
   held wires: PASS
   tables unchanged: PASS, 9 of 9 equal

Setup, hold, power and IR drop of the trial equal release 2.0's to within
0.002 mW of power. The trial's GDS has sha256 a92f594e...85048b9c. The trial
proves the revision ties and the metal-only stage, not that the spares are
reachable by a functional fix.
