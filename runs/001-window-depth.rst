Run 001: first synthesis and the window depth
=============================================

The whole chip was synthesized twice from the same RTL (commit after the
merger and window landed), once with the planned ``WINDOW_DEPTH`` of 16 and
once with 24, using ``make synth`` at the slow corner with registers kept.

.. list-table::
   :header-rows: 1

   * - WINDOW_DEPTH
     - standard cells
     - flops
     - cell area (um2)
     - area with scan flops (um2)
   * - 16
     - 22,422
     - 5,615
     - 440,708
     - 522,313
   * - 24
     - 26,991
     - 6,407
     - 520,648
     - 613,770

One entry costs about 570 cells, close to the planned 600. The plan sets the
depth within 12 to 24 to come nearest 31,000 cells, and 24 is the nearest, so
``evb_core`` now defaults to 24. The window then spans 96 slots, 960 ns at
full rate, and ``WINDOW_TIME`` may be set up to 96 core cycles. The core
outline is derived from the depth-24 netlist.

The count stays about 4,000 cells under the plan because the configuration
unit (249 cells against 2,000 planned) and the receive front ends (180 against
1,200 each) came out far smaller than estimated. Nothing was added to reach
the planned size.
