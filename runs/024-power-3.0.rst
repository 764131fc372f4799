Run 024: power of release 3.0
=============================

Release 4.0 is to take power out of the core without changing the function
or any target, so we first measured where release 3.0 spends it. Every
figure here is sign-off's own ``power`` check (final netlist, the bench's
activity, extracted parasitics, no glitch power) on release 3.0's layout
(commit 25b058d, run 023). The typical workload figures are run 023's own
sign-off folders. The fast corner and the idle case were new runs of the
measurement configurations in ``signoff/``, each of which includes its
grade's configuration and adds only ``[power]``:

.. code-block:: text

   signoff run signoff/evb_power_fast.toml      --only power -j 4 --out ...   120 s
   signoff run signoff/evb_111_power_fast.toml  --only power -j 4 --out ...   120 s
   signoff run signoff/evb_power_idle.toml      --only power -j 4 --out ...   159 s
   signoff run signoff/evb_111_power_idle.toml  --only power -j 4 --out ...   162 s

They ran in a clone of commit 25b058d with release 3.0's build folder, with
the four configurations and the marker-only cases (``tests/cases/idle`` and
``idle_111``, as ``model/make_cases.py --idle`` wrote them in the working
checkout, not yet committed) copied in. Each passed the check, with 100% of
132,410 pins annotated and every clock at its grade's period. The idle case
sends only time markers, so the DAQ link carries status records alone. The
fast corner takes the SRAMs' -55 C view, the only fast one in the kit.

Each folder was then split with
``scripts/power_split.py FOLDER build/flow/final.v`` (about 3 s each). The
tables are committed as ``doc/tables/power_3.0_*.txt``.

Figures
-------

Core power is the total less the pads. Clock, sequential, combinational and
macro are sign-off's own groups of the core. The split's clock network (1,403
cells traced from the clock pins), registers, logic and SRAM groups equal
them to the last digit in all six runs.

.. list-table:: Release 3.0, sign-off's power check (mW)
   :header-rows: 1

   * - figure
     - 100 MHz typ
     - 111 MHz typ
     - 100 MHz fast
     - 111 MHz fast
     - 100 MHz idle
     - 111 MHz idle
   * - power_mw
     - 71.401
     - 74.608
     - 86.428
     - 90.274
     - 44.060
     - 48.535
   * - pads
     - 53.215
     - 55.672
     - 63.845
     - 66.792
     - 28.599
     - 31.774
   * - core
     - 18.186
     - 18.936
     - 22.583
     - 23.482
     - 15.460
     - 16.761
   * - clock network
     - 5.113
     - 5.531
     - 6.270
     - 6.780
     - 4.785
     - 5.243
   * - registers (sequential)
     - 10.180
     - 10.783
     - 12.336
     - 13.069
     - 9.445
     - 10.271
   * - combinational
     - 1.683
     - 1.593
     - 2.062
     - 1.954
     - 0.690
     - 0.708
   * - SRAM macros
     - 1.210
     - 1.029
     - 1.916
     - 1.679
     - 0.540
     - 0.540
   * - leakage
     - 0.012
     - 0.012
     - 0.028
     - 0.028
     - 0.012
     - 0.012
   * - workload length (us)
     - 212.0
     - 241.2
     - 212.0
     - 241.2
     - 408.9
     - 408.9

The idle runs are at typical. The two grades' workloads are different cases
(the 111 MHz set starts its measured stretch on a backlog and runs longer),
so the macro and logic figures of the two grades are not a like-for-like
comparison.

Where the power goes
--------------------

The 18 DAQ output pads take 53.1 of the 71.4 mW at 100 MHz typical (74%),
since each drives 10 pF. They still take 28.6 mW when idle, because status
records go out whenever the link is idle. The receive pads take 0.03 mW and
all other pads 0.09 mW.

In the core, registers take 10.18 mW (56% of the core) and the clock network
5.11 mW (28%). Of the registers' power, 9.91 mW is internal power, which
drops only to 9.24 mW when idle, so nearly all of it is spent on the clock
pins whatever the data do. Logic takes
1.68 mW and the SRAMs 1.21 mW. So 6,476 registers clocked in every cycle set
most of the core's power, and the core still draws 85% of its workload power
(15.46 of 18.19 mW) with no records to move.

.. list-table:: Core power by unit at 100 MHz, typical (mW)
   :header-rows: 1

   * - unit
     - cells
     - workload
     - idle
   * - merger
     - 4,896
     - 3.707
     - 3.484
   * - window (16 entries)
     - 15,163
     - 3.408
     - 2.066
   * - clocks and resets
     - 821
     - 2.636
     - 2.636
   * - queues 0 to 3
     - 2,087 / 2,064 / 2,046 / 2,040
     - 1.200 / 1.240 / 1.168 / 1.180
     - 1.057 / 1.078 / 1.020 / 1.035
   * - receive ports 0 to 3
     - 281 / 284 / 277 / 281
     - 0.433 / 0.432 / 0.448 / 0.421
     - 0.454 / 0.457 / 0.469 / 0.442
   * - map
     - 339
     - 0.557
     - 0.152
   * - framer
     - 2,637
     - 0.547
     - 0.397
   * - status
     - 2,243
     - 0.443
     - 0.374
   * - spares and ties
     - 702
     - 0.276
     - 0.276
   * - configuration
     - 297
     - 0.056
     - 0.051
   * - other
     - 608
     - 0.033
     - 0.017

The merger is the largest unit and hardly changes when idle, so its
registers are clocked whatever it does. The window falls from 3.41 to
2.07 mW, since its entries are gated, and the map by the SRAM reads that
stop. "Clocks and resets" is the clk_core tree above the units' leaves, the
clock muxes, the clk_core balancing stage and the reset synchronizers, and
it does not depend on activity. The spare groups cost 0.28 mW, nearly all of it internal
power of their 64 clocked flops. The fast corner raises every unit by 19 to 34%, in the same
order. At 111 MHz the merger reads 4.01 mW and the window 3.46 mW on the
workload.

Each table also splits every unit by group of cells. At 100 MHz typical the
merger's registers take 2.85 mW on the workload and 2.89 mW idle, its clock
buffers 0.63 mW and its logic only 0.23 mW. The window's registers take
2.18 mW (1.56 mW idle) and each queue's about 0.71 mW, which is more than
its two SRAMs (0.20 mW). So the registers that are clocked in every cycle,
with the merger's first, are where clock gating can recover core power.

The split puts the cells that the tools named (27,520 of 37,150) in a
unit by tracing them to the named registers they feed, so a unit's figure
is an attribution, not a hierarchy total. Each table lists its method counts
and what was left in "other": the scan lockup latches and their clock
buffers, the scan enable tree (no power in normal operation) and 55 logic
cells between several units (0.017 mW).

What failed or was not run
--------------------------

The first run of ``evb_111_power_idle`` gave the workload as the run name
``test=workload`` with ``+cases=tests/cases/idle_111`` added. Sign-off refused
it (an error, 48 s), since at 111 MHz the bench's runs are named with their
cases folder. Both idle configurations now give plusargs alone
(``+test=workload +cases=...``). The 100 MHz idle run gave 44.060 mW in both
forms.

The idle case was not yet committed when it was measured, so these idle
figures must be taken again if the case changes. No idle run was made at the
fast corner, and no IR drop was computed on these runs (``--only power``).
The bad-input check of the split (``tests/cases/checks/bad_power_split.py``)
passed on run 023's 100 MHz folder, with a removed and an empty report, an
empty instance table and a cut line each failing the split. It is not yet
part of the project's own checks.
