Run 032: space between the core ring's lines, and the release 4.2 candidate
===========================================================================

A DRC run with the kit's recommended rules, reported against release 4.1's
GDS (commit 5794181), gave two markers of TM2.bR, "Min. space beside a line
wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um", at
(1200.72, 365.78) and (1200.72, 2696.02) in ``evb_chip``. Sign-off's DRC
passed that GDS (run 029), since it runs the kit's deck without the
recommended rules. This run found the cause, fixed it, added an own check of
the rule and took the fixed layout through sign-off at 100 MHz.

Release 4.1 rebuilt
-------------------

``make gds`` on 5794181 with an empty build folder, at the flow's 8 threads,
gave run 029's GDS byte for byte (sha256 1c0f740e...c29aef2f41b7a) in about
13 minutes.

Cause
-----

The final DEF's ring shapes on the south side are:

.. code-block:: text

   VDD  TopMetal2 10000 + SHAPE RING ( 352640 358780 ) ( 2048800 358780 )
   VSS  TopMetal2 10000 + SHAPE RING ( 366640 372780 ) ( 2034800 372780 )

So VDD spans y 353.78 to 363.78 um and VSS 367.78 to 377.78 um, a gap of
4.0 um whose middle is (1200.72, 365.78) and whose run is the VSS line's
length, 366.64 to 2034.80 um. The north side mirrors it, with the gap's
middle at (1200.72, 2696.02). Both lines are 10 um wide. The west and east
sides of the ring are on TopMetal1, which has no such rule. The flow's
power-grid stage gave the ring one setting, ``RING_SPACING`` (4 um), for
both the space between the lines and the inner line's offset from the core.

Checks of the rule
------------------

``scripts/wide_space.py`` (new, in its own commit) merges the GDS's
TopMetal2 (134/0) outside the seal ring, opens it by 5.0 um to find the
wide parts, takes every gap under 5.0 um between TopMetal2 and a wide part
(projection metric, no shielding), merges the gaps and reports each one
longer than 50.0 um along its run. On release 4.1's GDS it took 3 s:

.. code-block:: text

   TM2.bR miss at (1200.72, 365.78): gap 1668.16 x 4.00 um
   TM2.bR miss at (1200.72, 2696.02): gap 1668.16 x 4.00 um
   TM2.bR: 2 misses (space 5 um beside a line wider than 5 um over a run of more than 50 um)

The two places are those of the report. Without the wide part and the run
(every TopMetal2 gap under 5.0 um with a run over 50.0 um) the same layout
gives two more pairs, between 3.33 um lines 4.26 um apart over 62.64 um on
the west side. Neither line is wider than 5.0 um, so the rule does not
reach them.

The kit's own deck, run with its script on the TopMetal2 table alone
(recommended rules on, 50 s), reported no violation on the same GDS. Its
TM2.bR is a separation check between TopMetal2 and TopMetal2's wide part.
The layout database's separation check, with its default shielding,
returns 13 pairs on this GDS and not the ring gap; with shielding off it
returns the two gaps, each in both directions. Each wide part lies on its
own line's edge, so the VDD line's copy in the wide layer shields the gap.
The flow platform's deck with every rule (recommended rules on, density off)
ran for 43 minutes on four threads without reaching its first rule and was
stopped, so it was not read.

Fix
---

``RING_CORE_OFFSET`` (4 um) now sets the inner line's offset and
``RING_SPACING`` is 5 um (commit 59f999b). The inner VSS line keeps its
place and the outer VDD line moves 1 um out:

.. code-block:: text

   VDD  TopMetal2 10000 + SHAPE RING ( 351640 357780 ) ( 2049800 357780 )

The flow ran again from the floorplan, since every layout stage hashes the
configuration. Global placement gave release 4.1's places for all 32,354
components, and the scan chains and the spare list after detailed placement
are release 4.1's byte for byte. The first reports that differ are the
clock tree stage's timing reports, so the trees, repairs and wires differ
from there on. The last stage added 359 cells (350 hold, 9 setup buffers)
against 357, and its own timing read setup +0.163 ns and hold +0.101 ns at
the end (release 4.1: +0.163 and +0.099 ns).

``wide_space.py`` on the new GDS reports no miss (90 gaps under 5.0 um
beside a wide part, none longer than 50.0 um). The flow gave the same final
DEF and a GDS of sha256 aaa68cb13001ab60d6e4be807f4edfaa4b8688e7888c01b3ae754594132a5588
in the working tree and in a clone, both at 8 threads.

Candidate sign-off
------------------

``make signoff`` ran on a clone of bc842ad outside the working tree. At
100 MHz:

.. code-block:: text

   FAIL  rebuilt      0 of 1 items passed, 0 s
           fail doc/tables/spare_cells.txt: differs from build/flow/reports/spare_cells.txt
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  lvs          25 of 25 items passed, 1616 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 80 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL evb (not signed off): 30 passed; failed: rebuilt; not applicable: lock, frozen, levels

The spare list differs only in its count of placed standard cells, 38,824
against 38,815. ``lock`` had no reference beside a clone outside the working
tree. The views were built and read back, and the project's own checks
passed 28 of 28, ``wide_space`` and ``wide_space_bad_input`` among them.
The run was stopped when the 111 MHz sign-off had begun.

Record rows
-----------

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained,goals --record``
ran at each grade on the same layout and wrote ``runs/signoff.csv``:

.. code-block:: text

   evb:     setup 0.15766  hold 0.10484  power 67.705  core 14.574 mW  cells 27044  area 7.2998e+05  wire 2.3573e+06
   evb_111: setup 0.15766  hold 0.10484  power 70.363  core 14.776 mW  cells 27044  area 7.2998e+05  wire 2.3573e+06

The core stays under the goals of 14.59 and 14.79 mW. The spare list from
this run and these rows are committed in 6c573e4, the release commit, and
run 033 is its release run.
