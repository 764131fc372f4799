Run 017: release 1.2
====================

Release 1.2 is commit 69bfd62: release 1.1's sources, unchanged, with
revision 1 (the link time-out flag and the design revision) as patches and
an ECO stage on release 1.1's final database. ``make signoff`` ran on a fresh
clone of that commit, made beside the working checkout so that sign-off
found the locked limits, with an empty build folder, synthesis included. It
took 86 min 17 s:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - release 1.1, synthesis to the final database
     - 1.6
   * - release 1.1, GDS
     - 10.8
   * - release 1.1 sign-off (DRC 31, LVS 17, side by side)
     - 31.6
   * - revision 1 sources, synthesis and ECO stage
     - 0.2
   * - revision 1 GDS
     - 9.3
   * - revision 1 sign-off (DRC 29, LVS 14)
     - 29.3
   * - revision 1 views and their read-back
     - 0.7
   * - the project's own checks on the revision 1 layout
     - 2.7

Release 1.1's GDS came out byte for byte as before (sha256 7b85816f...442d0),
and the ECO stage gave the same revision 1 layout as run 016's trial 3,
DEF for DEF. Neither configuration wrote the record file: both compared
their figures with the committed ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS evb: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 141 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 27 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evb_rev1: 32 passed; not applicable: rebuilt, levels
   READBACK PASS: every view agrees with its source
   checks: 19 passed, 0 failed

The revision's ``frozen`` check found no change of ports, placement, clock
tree (the new register's sink excepted), pins, pin order or outline. Its
faults fail the bench as planted: without the time-out flag ``test=link_stop``
stops at 26,150 ns ("stat_link 1111 to 0111 with stat_error 0 to 0"), and
without the revision every run stops on the first status word 0 ("gives
design revision 0, expected 1"). Release 1.1's three bench faults fail the
revision's bench as well.

Before and after
----------------

Both columns come from this run: release 1.1's sign-off on its rebuilt
layout and revision 1's sign-off on the patched one, with sign-off's
parasitics.

.. list-table:: Release 1.1 and revision 1, run 017
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 1
   * - cells added (patch, repair), removed, resized, moved
     - 
     - 6 (6, 0), 0, 0, 0
   * - nets rerouted (pins changed, moved by the router)
     - 
     - 28 (21, 7)
   * - synthesized cells, registers
     - 26,927, 6,407
     - 26,728, 6,408 (the patched RTL synthesized anew)
   * - placed cells, cell area
     - 35,125, 692,437 um2
     - 35,131, 692,547 um2
   * - wire, vias
     - 2.178 m, 263,174
     - 2.183 m, 263,343
   * - setup, func at slow / typical / fast (ns)
     - +0.155 / +0.369 / +0.533
     - +0.155 / +0.369 / +0.533
   * - setup, shift at slow / typical / fast (ns)
     - +3.818 / +6.259 / +7.467
     - +3.434 / +6.045 / +7.350
   * - hold, func at slow / typical / fast (ns)
     - +0.174 / +0.072 / +0.020
     - +0.174 / +0.072 / +0.020
   * - hold, shift at slow / typical / fast (ns)
     - +0.174 / +0.072 / +0.020
     - +0.174 / +0.072 / +0.020
   * - worst register-to-register setup, func at slow (ns)
     - +0.226
     - +0.222
   * - per-port spread at slow, typical, fast (worst port)
     - 0.585, 0.439, 0.264
     - 0.585, 0.439, 0.264
   * - DAQ window at slow (ns from tx_clk's falling edge)
     - -0.119 to +1.045
     - -0.119 to +1.045
   * - clk_core skew / latest insertion, slow (ns)
     - 0.288 / 2.679
     - 0.288 / 2.679
   * - rx_clk skew / latest insertion, slow, worst port (ns)
     - 0.331 / 2.672
     - 0.331 / 2.672
   * - static IR drop, VDD / VSS
     - 0.104% / 0.126%
     - 0.104% / 0.126%
   * - power on the workload, of which pads
     - 73.007 mW, 55.246 mW
     - 73.015 mW, 55.249 mW
   * - DRC (with density), LVS, antennas
     - clean, 25 of 25, clean
     - clean, 25 of 25, clean
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - GDS sha256
     - 7b85816f...442d0
     - ab30596b...5c8f5

Release 1.1's column repeats run 014 wherever run 014 measured the figure.
The per-port, output and clock tables of revision 1 (``doc/tables``) equal
release 1.1's line for line, with two changes: clk_core has 5,728 flops
against 5,727, the new register, and the earliest SRAM clock pin of clk_core
comes 1 ps later at slow and at typical (2.336 against 2.335 ns, 1.470
against 1.469 ns). The new register's sink on ``clknet_leaf_161`` is the
only change to the clk_core tree; which path carries its load to that SRAM
pin was not traced.

Shift setup dropped by 0.38 ns at slow, on the path from ``stat_error`` to
its pin, since ``stat_error``'s output now also runs about 0.8 mm to the new
register's scan input beside the merger. The status pins' bound is a
``set_max_delay`` of the whole shift period, and 3.434 ns of it is left. The
worst register path in func at slow, inside the merger
(``in_valid[2]`` to ``pair_b_first[3]``), lost 3 ps; its cause was not
traced, and the output path to ``tx_data[0]`` still binds at +0.155 ns. Hold is unchanged to the picosecond.

The router moved seven nets beside the new pins: ``_00015_``, ``_06561_``,
``_06771_``, ``_12385_``, ``net119``, ``net161`` and ``net6866``. The
held-wire check found every clock, receive-band and DAQ output net unchanged
but the three whose pins the patch changed (the new register's clock leaf
``clknet_leaf_161``, its reset leaf ``net32`` and ``port_active[3]``):

.. code-block:: text

   held nets: 1415 clock, 7789 receive band, 105 DAQ output
   held nets whose pins the patch changed, routed anew: 3
   held nets with other wires: 0
   held wires: PASS

The configuration's bound on rerouted nets (28) was derived as 23 nets of
the patch, two of them for hold cells that trial 1 needed, and five that the
router may move. The final patch has no hold cells and 21 nets, and the
router moved seven, so the count meets the bound exactly but with a
different split than the derivation in the configuration gives. The
comment in the release commit's configuration is out of date; a later
commit corrects the comment and leaves the bound as it was.

The revision's mutant draw catches 28 of 30. Both survivors are lost resets
of release 1.1's window registers (``broadcast_height``, number 7 as before,
and ``g_entry[4].y``), which the four-state reset check catches; no mutant
of this draw falls in the revision's new logic.
