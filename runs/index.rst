Runs
====

One row per run that decided something. Timing is at the slow corner with
5% derates and 0.3 ns setup uncertainty; hold is the worst over both
corners where both were timed.

Releases
--------

A release is named by its commit and its release run. The repository holds
no tags.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - result
   * - 1.0
     - b8484e8
     - `012 <012-release.rst>`_
     - SIGNOFF PASS; own checks 16 of 17, per-port spread at slow 0.612 ns
   * - 1.1
     - 714177f
     - `014 <014-release-1.1.rst>`_
     - SIGNOFF PASS with ``lock`` checked; own checks 17 of 17, spread at
       slow 0.585 ns
   * - 1.2
     - 69bfd62
     - `017 <017-release-1.2.rst>`_
     - revision 1 as an ECO on release 1.1's database; SIGNOFF PASS for
       release 1.1 (31 checks) and for revision 1 (32 checks, ``frozen``,
       ``goals`` and ``record`` included); own checks 19 of 19 on revision 1
   * - 2.0
     - 90b1281
     - `019 <019-release-2.0.rst>`_
     - second base layout with spare cells and the revision on tie cells;
       SIGNOFF PASS with ``lock`` checked (31 checks); own checks 19 of 19;
       metal-only revision 3 trial SIGNOFF PASS (32 checks, ``frozen`` with base layers, ``goals``, ``faults`` and ``record``), held wires and tables unchanged
   * - 2.1
     - cdfc7e3
     - `021 <021-release-2.1.rst>`_
     - revision 3 by metal alone on release 2.0; SIGNOFF PASS for release
       2.0 (32 checks, ``lock`` checked) and revision 3 (33 checks); own
       checks 19 of 19 and 22 of 23 (one clock table line)
   * - 3.0
     - 25b058d
     - `023 <023-release-3.0.rst>`_
     - new base with revision 3 in the sources, closed at 9.0 ns; one layout
       SIGNOFF PASS at 100 MHz and at 111 MHz (32 checks each, ``lock``
       checked); views read back and own checks 19 of 19 at each grade
   * - 4.0
     - 631163c
     - `026 <026-release-4.0.rst>`_
     - core power 18.8% below release 3.0 at both grades; one layout
       SIGNOFF PASS at 100 MHz and at 111 MHz (32 checks each, ``lock`` and
       the core-power goal checked); views read back and own checks 23 of 23
       at each grade
   * - 4.1
     - 22f6b51
     - `029 <029-release-4.1.rst>`_
     - clock gates proven against release 3.0, idle core 23% below release
       4.0, receive strip and receive spare groups; one layout SIGNOFF PASS
       at 100 MHz and at 111 MHz (32 checks each, ``lock`` and the
       core-power goal checked); views read back and own checks 25 of 25
       at each grade, idle bounds met
   * - 4.2
     - 6c573e4
     - `033 <033-release-4.2.rst>`_
     - the core ring's lines 5 um apart, the kit's recommended TM2.bR kept
       and read by an own check; one layout SIGNOFF PASS at 100 MHz and at
       111 MHz (32 checks each, ``lock``, ``rebuilt`` and ``record``
       checked); views read back and own checks 28 of 28 at each grade,
       idle bounds met

Run records
-----------

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `001 <001-window-depth.rst>`_
     - synthesis, depth 16 and 24
     - not timed
     -
     -
     -
     -
     - 520,648 cells (depth 24)
   * - `002 <002-first-placement.rst>`_
     - detailed placement
     - -3.75 (DAQ outputs, ideal clocks); +0.36 elsewhere
     - -63.7
     - +0.67
     - 0.0999 (placement)
     - not run
     - 2,008,454
   * - `003 <003-map-pin-edge.rst>`_
     - global route
     - +0.153
     - 0
     - +0.100
     - 36 edges over the kept capacity, none short of tracks
     - not run
     - 2,048,398
   * - `004 <004-clock-trees.rst>`_
     - clock tree
     - +0.128
     - 0
     - +0.100 (func), -0.19 (shift, rx pins)
     - not routed
     - not run
     - 2,034,669
   * - `005 <005-routed-timing.rst>`_
     - final layout and GDS, sign-off slack and electrical
     - +0.165 (sign-off)
     - 0
     - +0.063 (sign-off)
     - as 003
     - 0 router violations; decks not run
     - 2,048,398
   * - `006 <006-first-signoff.rst>`_
     - whole sign-off, FAIL (netlist name clash, terminals on TopMetal2, no record)
     - +0.165
     - 0
     - +0.063
     - as 003
     - 0 (DRC and LVS clean)
     - 2,048,398
   * - `007 <007-signoff-pass.rst>`_
     - whole sign-off, SIGNOFF PASS, own checks 14 of 14
     - +0.158
     - 0
     - +0.080
     - as 003
     - 0 (DRC and LVS clean)
     - 2,048,337
   * - `008 <008-final-function.rst>`_
     - function checks on the final bench, all passed
     - as 007
     - as 007
     - as 007
     - as 007
     - as 007
     - as 007
   * - `009 <009-exceptions.rst>`_
     - timing exceptions counted on the run 007 layout, 0 faults, none narrowed; early sign-off passed
     - as 007
     - as 007
     - as 007
     - as 007
     - as 007
     - as 007
   * - `010 <010-board-edge.rst>`_
     - routed trials of the receive stages and capture clocking at the buf_2 board edge; best 0.588 to 0.612 ns spread at slow
     - +0.15
     - 0
     - +0.04
     - none
     - not run
     - as 007
   * - `011 <011-closure.rst>`_
     - whole sign-off at the revised limits; all checks but record, which the release run rewrote; spread misses at slow on two ports
     - +0.152
     - 0
     - +0.051
     - none
     - 0 (density included)
     - 2,047,620
   * - `012 <012-release.rst>`_
     - release 1.0 from a fresh clone, SIGNOFF PASS; 16 of 17 own checks, spread at slow 0.612 ns
     - +0.152
     - 0
     - +0.051
     - none
     - 0 (density included)
     - 2,047,620
   * - `013 <013-capture-branches.rst>`_
     - routed trials of capture branches of their own and a trim by the spread; trial 9 meets 0.6 ns on every port (0.570 to 0.585 ns at slow)
     - +0.155
     - 0
     - +0.020
     - none
     - not run
     - 2,037,821
   * - `014 <014-release-1.1.rst>`_
     - release 1.1 from a fresh clone beside the working checkout, SIGNOFF PASS with ``lock``; own checks 17 of 17
     - +0.155
     - 0
     - +0.020
     - none
     - 0 (density included)
     - 2,037,821
   * - `015 <015-reproduction.rst>`_
     - release 1.1 rebuilt from a fresh clone, SIGNOFF PASS with ``lock`` and ``record``; same GDS checksum and tables as run 014
     - +0.155
     - 0
     - +0.020
     - none
     - 0 (density included)
     - 2,037,821
   * - `016 <016-revision-1-eco.rst>`_
     - revision 1 ECO trials on release 1.1's final database; the clock leaf of the new register decided skew (0.646 ns, trial 1) and hold into queue 2's SRAMs (-0.163 ns, trial 2); trial 3 passes
     - +0.155
     - 0
     - +0.020 (trial 3)
     - none
     - 0 (trial 1)
     - 2,037,931 (trial 3)
   * - `017 <017-release-1.2.rst>`_
     - release 1.2 from a fresh clone: release 1.1 and revision 1 each SIGNOFF PASS, views read back, own checks 19 of 19 on revision 1
     - +0.155
     - 0
     - +0.020
     - none
     - 0 (density included)
     - 2,037,931
   * - `018 <018-release-2.0-trials.rst>`_
     - release 2.0 trials from synthesis, judged by sign-off's slack, clocks and electrical checks: the open extractor for the last stage, setup and hold margins, the receive tree's first buffer beside its mux; all six revision ties re-tied once
     - +0.158 (trial 4)
     - 0
     - +0.091 (trial 4)
     - not run
     - not run
     - 2,051,621 (trial 4)
   * - `019 <019-release-2.0.rst>`_
     - release 2.0 from a fresh clone: SIGNOFF PASS with ``lock``, views read back, own checks 19 of 19; metal-only revision 3 trial SIGNOFF PASS (32 checks, ``frozen`` with base layers, ``goals``, ``faults`` and ``record``), held wires and tables unchanged
     - +0.158
     - 0
     - +0.091
     - none
     - 0 (density included)
     - 2,051,621
   * - `020 <020-revision-3-trials.rst>`_
     - revision 3 trials on release 2.0's final database: every extended net routed anew, wires kept, inputs from buffered copies, guides joined with old wires; the candidate SIGNOFF PASS (33 checks), tables 8 of 9 equal
     - +0.158
     - 0
     - +0.091
     - none
     - 0 (density included)
     - 2,051,621 (no cell changed)
   * - `021 <021-release-2.1.rst>`_
     - release 2.1 from a fresh clone: release 2.0 rebuilt byte for byte, SIGNOFF PASS with ``lock``, own checks 19 of 19; revision 3 SIGNOFF PASS (33 checks), views read back, own checks 22 of 23 (one clock table line)
     - +0.158
     - 0
     - +0.091
     - none
     - 0 (density included)
     - 2,051,621
   * - `022 <022-release-3.0-trials.rst>`_
     - release 3.0 trials: release 2.0's flow at 9.0 ns on the merged sources, the receive trees' trunk buffers taken out, the spare groups held at release 2.0's places; the candidate at both grades
     - +0.147 (both grades)
     - 0
     - +0.091
     - 11 gcell edges one track over at global route, cleared
     - 0 (trial 1, density included)
     - 712,216 (cells)
   * - `023 <023-release-3.0.rst>`_
     - release 3.0 from a fresh clone: one layout, SIGNOFF PASS at 100 MHz and at 111 MHz with ``lock``, views read back and own checks 19 of 19 at each grade
     - +0.147 (both grades)
     - 0
     - +0.091
     - none left after detailed routing
     - 0 (density included)
     - 712,216 (cells)
   * - `024 <024-power-3.0.rst>`_
     - power of release 3.0 split by group of cells and by unit: workload at typical and fast and the idle case at typical, at both grades (71.4 mW at 100 MHz typical, core 18.2 mW, DAQ pads 53.1 mW)
     - not timed (release 3.0's layout)
     -
     -
     -
     -
     - 712,216 (cells, unchanged)
   * - `025 <025-power-recovery.rst>`_
     - release 4.0 power trials judged by sign-off's power, slack and clocks checks: clock gates in the RTL, scan chains ending on a spare flop, power recovery in the last stage at 0.12 ns (at 0.3 ns taken back), a clock tree without buf_16 (dropped); core 14.775 mW at 100 MHz and 15.394 mW at 111 MHz against 18.186 and 18.936 mW
     - +0.166 (step C2, both grades)
     - 0
     - +0.086
     - not read
     - not run
     - not read
   * - `026 <026-release-4.0.rst>`_
     - release 4.0 from a fresh clone: one layout, SIGNOFF PASS at 100 MHz and at 111 MHz with ``lock`` and the core-power goal, views read back and own checks 23 of 23 at each grade; core 14.775 and 15.394 mW (an earlier start failed only ``record`` on a missing ``core_power_mw`` row)
     - +0.166 (both grades)
     - 0
     - +0.086
     - 6 gcell edges one track over at global route; 0 router violations
     - 0 (density included)
     - 722,685 (cells)
   * - `027 <027-idle-enables.rst>`_
     - the merger's copy gate on the queue's head load (06c38c7), measured on its own layout before the other changes of release 4.1: idle core 10.969 / 11.777 mW and merger 1.205 / 1.337 mW at 100 / 111 MHz, workload core 14.410 / 14.619 mW
     - +0.150 (111 MHz)
     - 0
     - +0.088
     - not read
     - not run
     - not read
   * - `028 <028-release-4.1-candidate.rst>`_
     - release 4.1's receive strip (two layouts from release 4.0's and the new netlist: spread moved 6 ps and ``clocks`` 9.0 ps at most), receive spare groups, the first candidate's hold of +0.037 ns and the hold margin of 0.12 ns; the candidate read by ``clocks``, ``slack``, ``power`` and ``goals`` at both grades and written as record rows
     - +0.157 (both grades)
     - 0
     - +0.113
     - not read
     - not run
     - 729,708 (cells)
   * - `029 <029-release-4.1.rst>`_
     - release 4.1 (commit 22f6b51) from a fresh clone, 103 min 49 s: one layout, SIGNOFF PASS at 100 MHz and at 111 MHz (32 checks each, ``lock``, ``rebuilt``, ``goals``, ``faults`` and ``record`` included), views read back and own checks 25 of 25 at each grade with the gate proofs, idle bounds met (core 11.087 / 11.894 mW, merger 1.222 / 1.356 mW)
     - +0.157 (both grades)
     - 0
     - +0.113
     - not read
     - 0 (density included)
     - 729,708 (cells)
   * - `030 <030-shift-reset-path.rst>`_
     - release 4.1 rebuilt from 961af2b (final DEF byte for byte) and read by sign-off's ``slack`` at both grades. Shift-mode ``rst_n`` to the window gates +1.788 / +0.788 ns against release 4.0's +4.156 / +3.156 ns, traced to a reset tree 36 levels deep that no repair revisited (fix for the next base layout, about 2.4 ns, open). Board-edge range, worst port 0.804 / 0.562 / 0.357 ns at 0.04 pF and 1.034 / 0.493 / 0.312 ns at 0.25 pF
     - +0.157 (both grades)
     - 0
     - +0.113
     - not read
     - not run
     - 729,708 (cells, unchanged)
   * - `031 <031-rebuild-and-ci-time.rst>`_
     - release 4.1 rebuilt from 961af2b and from f06f5c7 with empty build folders, synthesis to GDS, gives final DEF and GDS (1c0f740e...c29aef2f41b7a) byte for byte run 029's. CI on fresh clones with an empty HOME, 17 of 17 steps: 12 min 41 s (e242c4f) and 10 min 58 s (f06f5c7) on 11 cores
     - not read
     - not read
     - not read
     - not read
     - not run
     - 729,708 (cells, unchanged)
   * - `032 <032-ring-space-candidate.rst>`_
     - the kit's recommended TM2.bR broken by the core ring's TopMetal2 lines, 10 um wide and 4 um apart over 1,668 um, at (1200.72, 365.78) and (1200.72, 2696.02) on release 4.1's GDS; an own check (``scripts/wide_space.py``) finds both, the kit's deck on its TopMetal2 table neither. Lines 5 um apart with the inner line's offset kept: placement unchanged, trees and wires new, no miss. Candidate at 100 MHz: 30 checks passed, ``rebuilt`` failed on the spare list's cell count, own checks 28 of 28; record rows written at both grades
     - +0.158 (both grades)
     - 0
     - +0.105
     - not read
     - 0 (density included)
     - 729,978 (cells)
   * - `033 <033-release-4.2.rst>`_
     - release 4.2 (commit 6c573e4) from a fresh clone, 109 min 19 s: one layout, the final DEF and GDS of run 032, SIGNOFF PASS at 100 MHz and at 111 MHz (32 checks each, ``lock``, ``rebuilt``, ``goals``, ``faults`` and ``record`` included), views read back and own checks 28 of 28 at each grade with ``wide_space`` (no miss), idle bounds met (core 11.079 / 11.886 mW, merger 1.223 / 1.357 mW)
     - +0.158 (both grades)
     - 0
     - +0.105
     - not read
     - 0 (density included)
     - 729,978 (cells)
