Run 008: function checks on the final bench
===========================================

After run 007 the bench gained three cases aimed at mutant survivors, a run
in test mode with scan_en low, and the assertion that no DAQ output changes
while ``tx_clk`` is high. The RTL and the layout are those of run 007, so
only the function checks were run again, on the final commit, with
``signoff run signoff/evb.toml --only
lock,design,bench,coverage,mutants,gatesim,faults`` pinned to eight cores.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 12 s
   PASS  gatesim      22 of 22 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 187 s
   PASS  faults       1 of 1 items passed, 23 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 008
   * - bench runs
     - 10
     - 11
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 29 of 30 / 19 of 20
   * - gate simulation (synthesized and final netlists, four starts)
     - 20 of 20
     - 22 of 22
   * - planted faults caught
     - none listed
     - 1 of 1 (DAQ launch edge)

The two survivors are a reset lost on ``u_core.u_window.broadcast_height``,
which is always loaded before it is read, and bit 14 of the coincidence
counter, which needs more than 32,000 pulses and no short run reaches. The
gate simulation ran the new bench on the final netlist of run 007.
