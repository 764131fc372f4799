Run 003: crowded tracks at the map SRAM's pin edge
==================================================

The first run through the new stages (stitch, clock tree, global route)
ended its global route with 158 gcell edges over the capacity that is kept
for the detailed router, by 192 tracks in all. No edge was short of real
tracks, but the plan is to route in detail only from a clean global route,
so the congestion report and the layout picture were read first::

   [INFO GRT-9010] 158 gcell edges exceed the adjusted capacity by 192 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1238.4, 1656.0) (1267.2, 1684.8) um: 98% of what detailed routing can fill

Almost every entry of the report lay in one band from y = 1,640 to 1,700 um
and x = 1,137 to 1,778 um. The map SRAM sits at (1,370.8, 1,682.1) in R0,
and all of its pins lie on its south edge at y = 1,682, so the band is the
mouth of that edge and the merger and configuration logic packed up to the
normal 10 um halo west of it. The wires named in the report are the
configuration data, the merger keys and the status counters, which all
meet there.

Two fixes went into the next runs. Rows within 40 um of the map SRAM are
now cut (``MAP_HALO``), which the floorplan check already reads for that
macro, and the placement density was lowered from 0.62 to 0.55, so that
the logic west of the map spreads over more of the core, which is only 52%
full. A routability-driven
placement was also tried on its own and kept out, since it moved the count
little and cost setup slack.

.. list-table::
   :header-rows: 1

   * - run
     - edges over the kept capacity (tracks)
     - tightest area
     - wire length (um)
     - setup WNS slow (ns)
     - hold WNS slow (ns)
   * - density 0.62, halo 10 um
     - 158 (192)
     - 98%, at the map's pin edge
     - 2,815,761
     - +0.148
     - +0.169
   * - same, routability-driven placement
     - 122 (166)
     - 99%, at the map's pin edge
     - 2,833,718
     - +0.143
     - +0.188
   * - density 0.62, map halo 40 um
     - 72 (78)
     - 97%, at the map's pin edge
     - 2,806,207
     - +0.147
     - +0.189
   * - density 0.55, map halo 40 um
     - 36 (38)
     - 98%, on a TopMetal1 strap column
     - 2,968,876
     - +0.153
     - +0.200

Figures are from the global route, on its estimated wires, in mode func.
The 36 edges that are left each exceed the kept capacity by one or two
tracks, in gcells where the via stacks of the TopMetal1 straps (at x =
1,630.64 um, for example) leave two or three tracks, and none of them is
short of real tracks. The detailed router then finished with no violation
in 7 s, as it had in 8 s on the first run. The design area is 2,048,398 um2 at
54% of the core in both runs with the map halo.

Not checked here: sign-off's routing and DRC checks, which read the final
GDS.
