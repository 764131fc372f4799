Run 016: the revision 1 gate patch on release 1.1's database
=============================================================

Revision 1 sets ``stat_error`` on a link time-out and puts the design
revision into status word 0 (EVB specification, Revision 1). We made it as
an ECO on release 1.1's final database, rebuilt on this machine from a fresh
checkout first: ``make gds`` from an empty build folder gave the release 1.1
GDS byte for byte (sha256 7b85816f...442d0) in 13 minutes.

The patched RTL synthesized with release 1.1's settings to 26,728 cells, one
register more than release 1.1 (6,408 flops). Its gates differ from release
1.1's throughout, since synthesis restructures freely, so the patch was
drawn by hand on the start database and sign-off's ``equiv`` check proves it
register by register against that netlist. The patch is six cells: two
``sg13g2_a22oi_1`` and a ``sg13g2_nand2_1`` on the ``port_active`` and
``timed_out`` register outputs, the ``timeout_seen`` register, an
``sg13g2_or2_1`` in front of ``stat_error`` and an ``sg13g2_and2_1`` on
status word 0 bit 10 with the existing decode of a nonzero status index
(net ``_08735_``). The ECO stage runs in about 10 seconds at 8 threads,
since the router works on the changed nets alone.

Trials
------

Every trial passed sign-off's ``equiv`` and ``frozen`` checks. They differ
in the clock leaf of the new register.

.. list-table:: ECO trials, sign-off parasitics, slow corner unless named
   :header-rows: 1

   * - trial
     - clock leaf of the new register
     - result
   * - 1
     - nearest leaf of any depth, ``clknet_leaf_23``, nine stages against
       ``stat_error``'s twelve
     - clk_core skew 0.646 ns (earliest flop 2.033 ns against 2.390),
       two hold delay cells on the new register's hops; everything else of
       the full sign-off run passed
   * - 2
     - nearest free leaf of twelve stages, ``clknet_leaf_92``, 1 mm away
     - hold -0.163 ns into queue 2's SRAM address pins (16 ends at slow),
       clock slew 198 ps at the new register (typical)
   * - 3
     - free leaf of twelve stages that clocks no SRAM, nearest to the gates
       that feed the register, ``clknet_leaf_161``, with the register among
       its sinks
     - ``slack``, ``clocks``, ``electrical``, ``frozen`` pass; hold
       +0.0196 ns and clk_core skew 0.288 ns, as in release 1.1

An earlier form of trial 1 showed why the gates must not go where their pins' centre
lies: a gate placed in queue 2's SRAM channel made the router move two SRAM
read-data nets, which the held-wire check caught before any sign-off run.
Placed beside the merger's registers, the gates leave every clock,
receive-band and DAQ output net as it was.

In trial 2 the leaf's new branch to the register added about 1 mm of wire
behind the SRAMs' clock pins, which the stage's own check of the patch's
pins could not see. The stage now times the whole design on its own
extraction after routing and stops on any failing end.

The sign-off run of trial 1 also failed ``record``, since the record file had
no rows for the revision yet. The rows were written from that layout with
``--only bench,size,placement,routing,power,slack,exceptions,constrained,record
--record``; trial 3 moves none of those figures by more than a few tenths of
a percent. The project's own checks on trial 1 found three faults of their
own: the bad-input scan and reset checks named release 1.1's files, and the
clock tree table failed on the skew above. All three were mended before
trial 3. Trial 3 went straight into the release run (run 017), which holds
its full sign-off and the comparison with release 1.1.
