EVB integration notes
=====================

The EVB is one flat chip on IHP SG13G2 with its own pad ring. It takes four
front-end boards on 4-bit DDR links with forwarded clocks and sends one
time-ordered stream to the DAQ on a 16-bit SDR link with a forwarded clock.
These notes are for whoever places it on a board and connects the boards and
the DAQ. Every pin, record and register is given in the EVB interface, and
the budgets behind the figures here are in the EVB specification. The
figures at the pins below name their run. Release 4.1's changes come
first, and release 3.0's figures follow in their own section. Most of the others are from release 1.1 (run 014, commit 714177f); release 1.2 (run 017, commit 69bfd62), the revision 1
layout, gave the same per-port, output and clock tables, power and IR drop,
as the next section says, and both passed sign-off and every one of the
project's own checks, with sign-off's parasitics.

Release 4.1
-----------

Release 4.1 is a new base layout with release 4.0's function, and status
word 0 still reads revision 3. Nothing changes at the pins. The die, pad
ring, pad order, bond pads and supply pads, the constraints at both grades
and the timing budgets at the pins are release 4.0's, so the pad list under
Pads and the limits of the per-port, output and clock tables still hold.
The tables themselves are measured again on release 4.1's layout in its
release run. Inside the chip, each port's receive front end now stands at
places that follow from its pads, the merger's head copies stay shut while
their queues are idle, and every receive clock domain has spare cells of
its own (Spare-cell map). The GDS, netlists, timing models and SPEF differ
from release 4.0's throughout.

The scan chains grow by the receive spare flops, which sit in each port's
receive part ahead of its lockup latch. Release 4.1 has five receive
groups (two on port 0), and its chains hold 1,626, 1,624, 1,624 and 1,624
flops (release 4.0: 1,623, 1,622, 1,623 and 1,622), so a tester's pattern
grows by three shift cycles. A layout that needs more receive groups adds
two flops a group to its port's chain. Each chain still ends on
the same ``clk_core`` spare flop.

Release 3.0
-----------

Release 3.0 is a new base layout whose sources hold revision 3, and status
word 0 reads 3. The same layout is signed off at two grades, with
``clk_core`` and ``tx_clk`` at 10 ns (100 MHz) and at 9.0 ns (111 MHz). The
boards, their links, scan shift and every pin are unchanged, and so are the
die, pad ring, pad order, bond pads, supply pads and the places of the nine
SRAMs, so the pad list under Pads still holds. The grade is a matter of the
clock that the board supplies and of three registers that the host writes
at start-up (Start-up settings by grade). The GDS, netlists, timing models
and SPEF differ from release 2.0's throughout, because the design was
synthesized, placed and routed again.

The integrator takes the views of the 100 MHz grade from
``build/flow/views`` and those of the 111 MHz grade from
``build/flow/views_111`` (``make signoff``). Both hold the same GDS, LEF and
netlists. Their constraint files are the project's, which read the core
period from the environment variable ``CORE_PERIOD_NS`` (10.0 or 9.0), and
their timing models were made with it set for the grade.

The release run gave these figures on the one layout, at slow unless
named. The full tables are in ``doc/tables``, the output table at each
grade.

.. list-table:: Release 3.0 at the pins
   :header-rows: 1

   * - figure
     - 100 MHz
     - 111 MHz
   * - per-port input spread, ports 0 to 3
     - 0.579 / 0.575 / 0.579 / 0.569 ns
     - the same
   * - per-port input spread, typical / fast, worst port
     - 0.451 / 0.273 ns (port 0)
     - the same
   * - DAQ outputs against tx_clk's falling edge, slow / fast
     - -0.133 to +1.053 / -0.042 to +0.667 ns
     - the same
   * - tx_clk high, DAQ margins before and after its rising edge
     - 4.181 ns, 4.766 / 4.048 ns
     - 3.681 ns, 4.266 / 3.548 ns
   * - clk_core skew / latest insertion
     - 0.284 / 2.755 ns
     - the same
   * - rx_clk skew / latest insertion, worst port
     - 0.273 ns (port 1) / 2.616 ns (port 3)
     - the same
   * - power on the workload
     - 71.4 mW
     - 74.6 mW

The board-edge range under Clocks was measured again on release 3.0 (run
022). At its sharper end (1.22 / 0.94 ns at slow) the worst port's spread
reads 0.791, 0.556 and 0.353 ns at slow, typical and fast, and at its slower
end (2.20 / 1.72 ns) 1.070, 0.519 and 0.330 ns, within 25 ps of release
1.1's figures below. Slow still meets 0.6 ns only near the design edge.

The spare cells stand in release 2.0's 31 groups at release 2.0's places,
plus one group beside the map unit, 32 in all with every spare free
(Spare-cell map). Release 4.1 keeps those places and adds groups in the
receive domains. Revision 3's metal-only stage and its configuration are
not part of release 3.0, since its function is in the sources. A metal
revision of release 3.0 starts from release 3.0's final database, with that
stage taken from commit cdfc7e3 (Metal-only changes).

Revision 3 (release 2.1)
------------------------

Release 2.1 is revision 3 of the chip, the first metal revision of release
2.0, built from commit cdfc7e3 (run 021). The files and build folders that
this section names are those of that commit, since release 3.0 holds
revision 3 in its sources. Only the metal and via layers of
release 2.0's final layout change, so the die, pad ring, pad order, bond
pads, power grid, placement and clock tree are release 2.0's and the pad list
under Pads still holds. The per-port and output tables, power and IR drop
are release 2.0's as well. ``make signoff`` builds it after release 2.0 and
writes its views to ``build/rev3/flow/views``, with the spare-cell list that
marks the spares now in use. Its GDS has sha256 f10e4c8c...370d7ade.

From revision 3, ``stat_drop`` is set only by records lost for lack of room
or time, which means a record dropped for a full queue (status word 9 + 8N)
or a late pulse (status word 13 + 8N) on any port N. Every other drop is
still counted in its own status word but no longer sets the flag, and status
word 0 reads revision 3. The windows, the outcome of a ``FLAG_CLEAR`` that
meets a loss and what DAQ software must change are given in the EVB
interface (Drop flag).

Spares used
~~~~~~~~~~~

The change takes ten gates of spare group 11, which stands 136.7 um from the
flag register ``u_core.u_status.stat_drop$_DFF_PN0_``. All count requests
below are ``u_core.u_status.count_inc[...]``, the registered requests of the
status words.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - function
   * - ``u_spare_11_nor2_0``
     - ``sg13g2_nor2_1``
     - NOR2 of ``count_inc[9]`` (from its buffered copy ``net2236``) and
       ``count_inc[13]``
   * - ``u_spare_11_a22oi_0``
     - ``sg13g2_a22oi_1``
     - NOR2 of ``count_inc[17]`` and ``count_inc[21]``, both inputs of each
       pair joined
   * - ``u_spare_11_a22oi_1``
     - ``sg13g2_a22oi_1``
     - NOR2 of ``count_inc[25]`` and ``count_inc[29]``, both inputs of each
       pair joined
   * - ``u_spare_11_or2_0``
     - ``sg13g2_or2_1``
     - OR2 of ``count_inc[33]`` and ``count_inc[37]``
   * - ``u_spare_11_inv_0``
     - ``sg13g2_inv_2``
     - inverts the OR2's output
   * - ``u_spare_11_nand2_0``
     - ``sg13g2_nand2_1``
     - high on a loss at any of the first four requests
   * - ``u_spare_11_and2_0``
     - ``sg13g2_and2_1``
     - high when none of the last four requests is a loss
   * - ``u_spare_11_inv_1``
     - ``sg13g2_inv_1``
     - inverts ``u_core.u_config.flag_clear``
   * - ``u_spare_11_a21oi_0``
     - ``sg13g2_a21oi_1``
     - low when the flag is held (set and not cleared) or one of the first
       four requests is a loss
   * - ``u_spare_11_nand2_1``
     - ``sg13g2_nand2_1``
     - the flag's next state, into the register's D pin

The new nets are named ``u_core.u_status.drop_rule_*``. The other 517 spares
are free, and with them the 124 tie cells. They stand in the 30 complete
groups and in group 11, which keeps its XOR, multiplexer, buffer, hold delay
cell, antenna diode, both scan flops and its four tie cells. Group 11 no
longer holds every gate kind, so 95% of the ``clk_core`` registers now lie
within 202.8 um of a complete group instead of 183.9 um. The farthest
register is still 323.8 um from one (``doc/tables/spare_cells_rev3.txt``).
Group 11 has no NOR2, NAND2, AND2, OR2, A21OI, A22OI or inverter left, so a
later change in the status block takes the next complete group. A later
metal revision starts from revision 3's final database and must re-tie the
revision again, to a number that no release has used.

The eight gates of release 2.0's rule stay in place. Their inputs are still
on the count requests, the flag and the clear logic, so they switch as
before, but nothing reads their output.

.. list-table:: Old rule's gates left in place
   :header-rows: 1

   * - gate
     - type
     - drives
   * - ``_40743_``
     - ``sg13g2_nand4_1``
     - ``_20710_``, the old next state, which has no load since the D pin
       was moved
   * - ``_40740_``
     - ``sg13g2_and4_1``
     - ``_20707_``, into ``_40743_``
   * - ``_40741_``
     - ``sg13g2_nor4_1``
     - ``_20708_``, into ``_40743_``
   * - ``_40742_``
     - ``sg13g2_a21oi_1``
     - ``_20709_``, into ``_40743_``
   * - ``_40736_`` to ``_40739_``
     - ``sg13g2_nor4_1``
     - ``_20703_`` to ``_20706_``, into ``_40740_``

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

The RTL change sets the drop words of the status block to the full-queue and
late words of each port and the design revision to 3. It stands in two
patches in ``eco/``, which make applies with the model, case and bench
patches in the order of ``eco/series`` to a copy of the sources in
``build/rev3/src``. The sources in ``rtl/`` stay release 2.0's.

The layout change is the metal-only stage (``flow/eco_revision.tcl``) with
the logic of ``flow/eco_drop_rule.tcl``, both set up in ``eco/rev3.mk``. The
gate equations and the reasons behind them are in the EVB specification
(Revision 3). In short:

- The stage finds the flag register from the net of its output and cuts its
  D pin. The old next-state net stays on the old gates.
- It takes the nearest spare group in which all ten gates are free.
- Each input comes from the copy of its register's output that has a pin
  nearest the group, either the net itself or a buffer's copy. Only
  ``count_inc[9]``, whose register stands 1.1 mm away, is taken from a copy
  (``net2236``, the output of buffer ``rebuffer2236``).
- Two ``a22oi`` cells serve as NOR2 gates with both inputs of each pair
  joined, since the groups hold no tie-high cell.
- The revision is re-tied from 2 to 3 in the same stage, by moving bit 0's
  net to its tie-high cell (Revision ties).

A net that lost a pin is routed anew, and a net that only gained loads keeps
its wires, to which the router adds a branch. The stage estimates the hold of
the new paths before routing and would wire the group's hold delay cell in
front of D below the 0.05 ns target plus a 0.03 ns allowance. The estimate
was 0.386 ns, so no delay cell was wired. No changed net broke the antenna
rule, so no spare diode was wired either.

How it was judged
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - what it holds
     - revision 3 (run 021)
   * - equivalence
     - the layout against the patched RTL, synthesized with release 2.0's
       settings
     - passes, and the stage without the spare wiring fails it
   * - bench
     - the revision 3 cases and bench, every kind of drop on every port
     - 19 of 19 runs pass; each of the three RTL faults in the series fails
       it
   * - ``frozen``
     - base layers, ports, placement, clock tree, pins, pin order and
       outline against release 2.0's final DEF
     - no change
   * - cell goals
     - cells added, moved, resized and removed, each at most 0
     - 0 of each
   * - ``nets_rerouted`` goal
     - at most 36, the 26 nets whose pins changed and ten that the router
       may move beside them
     - 26
   * - setup and hold goals
     - at least +0.155 and +0.050 ns
     - +0.158 and +0.091 ns, as release 2.0
   * - held-wire check
     - every clock, receive-band and DAQ output net keeps release 2.0's pins
       and wires
     - 1,496 clock, 7,967 receive-band and 104 DAQ output nets unchanged
   * - table comparison
     - the nine per-port, output and clock tables against release 2.0's,
       line by line
     - 8 of 9 equal (open item below)
   * - spare list
     - the committed list equals the built one, and the spares in use equal
       the stage's list
     - equal

Sign-off gave SIGNOFF PASS with 33 checks, the views were read back, and the
project's own checks passed 22 of 23 (run 021). Besides the nets that the
change touched, the router moved the wires of
``u_core.u_merger.port_active[0]``, whose pins stay as they were. It is not a
clock, receive-band or DAQ output net, so the held-wire check does not hold
it, and sign-off's slack check covers its timing (EVB design review, Release
2.1 (revision 3)).

The stage writes the slack of every new path into the flag on its own
extraction (``reports/eco_paths.txt``). The shift mode gives the same hold
and 30 ns more setup.

.. list-table:: New paths into the flag's D pin
   :header-rows: 1

   * - start register
     - setup at slow (ns)
     - hold at fast (ns)
   * - ``u_core.u_status.stat_drop``
     - 8.060
     - 0.491
   * - ``u_core.u_config.flag_clear``
     - 8.085
     - 0.366
   * - ``count_inc[9]`` (by ``net2236``)
     - 7.092
     - 0.737
   * - ``count_inc[13]``
     - 8.090
     - 0.396
   * - ``count_inc[17]``
     - 7.928
     - 0.459
   * - ``count_inc[21]``
     - 8.000
     - 0.429
   * - ``count_inc[25]``
     - 7.989
     - 0.476
   * - ``count_inc[29]``
     - 8.075
     - 0.445
   * - ``count_inc[33]``
     - 7.758
     - 0.531
   * - ``count_inc[37]``
     - 8.040
     - 0.468

Open item
~~~~~~~~~

One line of the clock tree table at slow is not equal to release 2.0's. The
earliest queue SRAM clock pin of ``clk_core`` (queue 2, upper RAM) reads
2.515 ns for 2.514 ns. The arrival moves from 2.51448 to 2.51453 ns, a
shift of 0.05 ps on a value that lay 0.02 ps under the rounding point. The
router still routes ``count_inc[25]`` and ``count_inc[29]`` anew to group
11, and their new routes replace old wires beside three clock-tree nets of
that pin's path. Joining their guides with the gcells of their old wires did
not keep the router on them (run 020). The skew, insertion and limit columns
of the line are unchanged. The miss is listed in ``signoff/pending`` until
the line is equal again.

Release 2.0
-----------

Release 2.0 is a new base layout with exactly the function of release 1.2,
built from sources that hold revision 1. Status word 0 reads revision 2. The
layout adds spare cells and a revision that a change of metal and vias alone
can set, so that later fixes of release 2.0 can be made as metal revisions,
which read 3 and on (EVB interface, Status pins). The integrator takes its
views from ``build/flow/views`` (``make signoff``, or ``make views`` after a
sign-off run).

Nothing changes at the pins physically. The floorplan, pad ring and power
grid are built by release 1.1's scripts with release 1.1's settings, so the
die, core outline, pad ring, pad order, bond pads, supply pads and the places
of the nine SRAMs are those of releases 1.1 and 1.2, and the pad list under
Pads still holds. The behaviour at the pins is revision 1's, as the next
section describes it. DAQ software that tests for revision 1 alone must test
for a revision of 1 or more. The GDS, the netlists, the timing models and
the SPEF differ throughout, because the design was placed and routed again
with the spare cells and revision ties in it.

The tables and figures in the later sections of these notes are release
1.1's (run 014), which release 1.2 kept. Release 2.0's own per-port, output
and clock tables, power, IR drop and GDS checksum are given here.

The release run (run 019) gave these figures at slow unless named. The full
tables are in ``doc/tables``, and run 019 compares each of their lines with
release 1.1's.

.. list-table:: Release 2.0 at the pins, run 019
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1 and 1.2
   * - per-port input spread, ports 0 to 3
     - 0.572 / 0.575 / 0.579 / 0.573 ns
     - 0.581 / 0.570 / 0.585 / 0.571 ns
   * - per-port input spread, typical / fast, worst port
     - 0.450 / 0.273 ns
     - 0.439 / 0.264 ns
   * - DAQ outputs against tx_clk's falling edge, slow / fast
     - -0.137 to +1.042 / -0.043 to +0.666 ns
     - -0.119 to +1.045 / -0.039 to +0.667 ns
   * - tx_clk high, DAQ margins before and after its rising edge
     - 4.176 ns, 4.782 / 4.040 ns
     - 4.178 ns, 4.777 / 4.059 ns
   * - clk_core skew / latest insertion
     - 0.323 / 2.740 ns (5,790 flops, 62 of them spares)
     - 0.288 / 2.679 ns
   * - rx_clk skew / latest insertion, worst port
     - 0.391 / 2.707 ns (port 0)
     - 0.331 / 2.672 ns
   * - power on the workload, of which pads
     - 74.4 mW, 56.1 mW
     - 73.0 mW, 55.2 mW
   * - static IR drop, VDD / VSS
     - 0.111% / 0.103%
     - 0.104% / 0.126%
   * - GDS sha256
     - 3427ffa7...12bffae
     - 7b85816f...442d0 (1.1), ab30596b...5c8f5 (1.2)

Spare-cell map
~~~~~~~~~~~~~~

The list of spare cells is written from the final layout straight after the
last stage (``scripts/spare_list.py``, ``reports/spare_cells.txt``), and
``make views`` copies it to ``evb_chip_spares.txt`` among the views. The
committed copy (``doc/tables/spare_cells.txt``, release 3.0's) must equal
the built list, which sign-off checks. Release 2.0's and revision 3's lists
are in commit cdfc7e3. The list opens with two comment lines and has
one line for each spare cell, with the columns below. Its closing comment
lines count the groups (complete ones among them), the cells and tie cells,
the spares in use and those free, and name the ``clk_core`` register
farthest from a complete group and, for each port, the receive register
farthest from a complete receive group of that port.

.. list-table::
   :header-rows: 1

   * - column
     - content
     - example
   * - cell
     - instance name, ``u_spare_GG_KIND_N`` for cell N (counted from 0) of
       its kind in group GG (both inverters are of kind ``inv``, so the type
       tells them apart), or ``u_spare_rxP_M_KIND_N`` in receive group M of
       port P
     - ``u_spare_04_a22oi_1``, ``u_spare_rx0_1_xor2_0``
   * - type
     - kit cell
     - ``sg13g2_a22oi_1``
   * - x_um, y_um
     - lower-left corner of the cell in die coordinates, um
     -
   * - group
     - group number, or ``rxP_M`` for a receive group
     - ``4``, ``rx0_1``
   * - unit
     - the unit of most of the eight registers of the group's own clock
       domain nearest to the cell
     - ``u_core.u_merger``
   * - state, function
     - ``free``, or ``used`` followed by the function that a metal change
       gave the cell
     - ``used NOR2 of u_core.u_status.count_inc[17] and
       u_core.u_status.count_inc[21]``

Each group holds 21 cells on three adjacent rows. They are 13 logic cells
(AND-OR, NAND, NOR, OR, AND, XOR, multiplexer, inverter and buffer), a hold
delay cell, an antenna diode, two ``sg13g2_sdfrbpq_1`` scan flops and four
``sg13g2_tielo`` cells. The EVB specification lists the content and why
(Release 2.0, Spare cells). Every gate input and flop D is tied low through
the group's tie cells. The flops are clocked from the ``clk_core`` tree, take
the core reset and the scan enable, and are stitched into the core part of
the scan chains.

The groups are laid out on a grid of 6 columns by 7 rows over the core
(``SPARE_GRID``, about 273 x 328 um a cell), one in each grid cell that holds
``clk_core`` registers. No group stands in the capture strip west of the
queue column, among the receive-clock cells and the clock muxes, or in the
DAQ output band by the east pads, and each keeps 20 um clear of them
(``SPARE_MARGIN``). More groups are added where a unit needs one or a
register would otherwise lie too far from a group. These units each have at
least one group beside them:

- the read sides of the four queues (``u_core.u_queue0`` to ``u_queue3``)
- the merger, the map and the window
- the framer and the status block

The configuration block and the rest of the core logic take the groups of
the grid around them. Every ``clk_core`` register must lie within 500 um of
a complete group (``SPARE_MAX_DISTANCE``, center to center), and the
project's own checks fail on the final layout otherwise.

From release 4.1 each port also has spare groups in its own receive clock
domain, with the same 21 cells as a core group.

.. list-table:: Receive spare groups
   :header-rows: 1

   * - item
     - receive group of port P
   * - names
     - ``u_spare_rxP_0`` and, where one group cannot reach every receive
       register of the port, ``u_spare_rxP_1`` (port 0 in release 4.1)
   * - clock
     - ``rx_clkP``, from a leaf of the port's receive tree, which balances
       the flops with the port's receive registers
   * - reset
     - the port's synchronized ``rst_n``, behind its reset bypass mux (a
       port reset drives no asynchronous reset)
   * - scan
     - chain P, in the port's receive part ahead of the lockup latch, with
       the same ``scan_en`` as the core groups
   * - place
     - off the receive strip, capture branches and every receive register,
       clock gate, balancing stage and mux by 20 um, with every receive
       register of the port within 500 um of a complete group of its own

Each receive group is a separate domain. A fix in the deserializer or the
queue write side of port P takes cells of port P's groups, and a fix in the
core takes core groups, since a flop of one domain on another's tree would
break both its timing and its place in the chain.

A fix takes a spare cell's inputs off its tie cell and connects them by
metal. The spare cells and their tie nets are dont_touch in the database,
which refuses to change a connection of either, so the fix's script must
lift dont_touch for the pins that it changes and set it again afterwards. A
spare flop's Q already drives the next scan input of its chain and keeps
that connection when the fix adds its own loads. The list takes a spare as
used once an input leaves its tie cell or its output drives a load, and it
fails unless the spares in use are exactly those that the metal change
names in its ``reports/spares_used.txt``.

Revision ties
~~~~~~~~~~~~~

Each bit of the design revision has a tie-high and a tie-low cell, side by
side on one row, and exactly one of them drives the bit. Bit N stands in
status word 0 bit 10 + N, which a status record carries in bit 16 + N.

.. list-table::
   :header-rows: 1

   * - revision bit
     - tie-high cell
     - tie-low cell
     - drives the bit in revision 2
   * - 0
     - ``u_core.u_status.u_revision.g_bit[0].u_high``
     - ``u_core.u_status.u_revision.g_bit[0].u_low``
     - tie-low
   * - 1
     - ``u_core.u_status.u_revision.g_bit[1].u_high``
     - ``u_core.u_status.u_revision.g_bit[1].u_low``
     - tie-high
   * - 2
     - ``u_core.u_status.u_revision.g_bit[2].u_high``
     - ``u_core.u_status.u_revision.g_bit[2].u_low``
     - tie-low
   * - 3
     - ``u_core.u_status.u_revision.g_bit[3].u_high``
     - ``u_core.u_status.u_revision.g_bit[3].u_low``
     - tie-low
   * - 4
     - ``u_core.u_status.u_revision.g_bit[4].u_high``
     - ``u_core.u_status.u_revision.g_bit[4].u_low``
     - tie-low
   * - 5
     - ``u_core.u_status.u_revision.g_bit[5].u_high``
     - ``u_core.u_status.u_revision.g_bit[5].u_low``
     - tie-low

The tie-high cells are ``sg13g2_tiehi`` and the tie-low cells
``sg13g2_tielo``. In the DEF the brackets of the names are escaped
(``g_bit\[0\]``). The cell that drives a bit is the one whose net has loads,
and the other cell's output sits on a net of its own with no load. A bit is
re-tied by swapping the two nets between the two outputs, so that the
partner drives the bit's loads. Only those two nets are routed again, and no
cell moves. For example, revision 3 moves bit 0's net from ``g_bit[0].u_low``
to ``g_bit[0].u_high``.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change of release 2.0 is a scripted stage on release 2.0's
final database, with its own reference netlist, sign-off configuration and
checks. Revision 3 (``eco/rev3.mk``) is the first, and the section Revision
3 (release 2.1) gives its change and results. The files named below are in
commit cdfc7e3. Release 3.0 holds revision 3 in its sources and left them
out, so a metal revision of release 3.0 brings them over and starts from
release 3.0's final database and settings.

The stage (``flow/eco_revision.tcl``) reads ``build/flow/final.odb`` and
records the master, place and orientation of every cell. It re-ties the
bits and, when ``ECO_LOGIC`` names a script, wires that logic change from
free spare cells. A net that lost a pin loses its wires and is routed anew.
A net that only gained loads keeps its wires, and the router adds branches
to them, because new trees ran beside clock-tree wires and changed the
clock table (run 020). No cell is added, moved, resized or removed, so the
stage runs no repair and places no filler. It stops on any change of a cell,
on a router or antenna violation, on a failing end in any scene on its own
extraction, and on a new path into the cut whose hold is under
``ECO_HOLD_TARGET``. It lists the changed nets, the spares used with their
functions and the old gates left in place in ``reports/eco_revision.txt``,
the spares alone in ``reports/spares_used.txt`` and the new paths' slack in
``reports/eco_paths.txt``.

The reference is a copy of release 2.0's sources in the revision's build
folder, patched by the RTL, model, case and bench patches that
``eco/series`` lists, and synthesized with release 2.0's settings (``make
rev3-synth``). One patch sets the design revision, and the cases made again
by the patched generator carry it in every status word 0, so sign-off's
equivalence check proves the changed layout against the RTL at the new
revision and the bench checks every word 0 for it. The sign-off
configuration (``signoff/evb_rev3.toml``) takes the specification's limits
and adds:

.. list-table::
   :header-rows: 1

   * - entry
     - setting
     - what it holds
   * - ``frozen``
     - start at release 2.0's final DEF, keep ``base_layers``, ``ports``,
       ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and
       ``outline``
     - every cell, fill included, in release 2.0's place, and the ports,
       pin shapes, pin order, outline and clock tree unchanged
   * - goal
     - ``cells_added``, ``cells_moved``, ``cells_resized`` and
       ``cells_removed`` at most 0
     - no cell changes
   * - goal
     - ``nets_rerouted`` at most 36
     - the 26 nets whose pins the stage changes and ten wires that the
       router may move beside them
   * - goal
     - ``setup_slack_ns`` at least 0.155, ``hold_slack_ns`` at least 0.050
     - setup within 3 ps of release 2.0's +0.158 ns, and hold at the
       stage's own target
   * - fault
     - the revision still reads its start (2), a crosstalk veto still sets
       ``stat_drop``, a late pulse on port 2 no longer sets it
     - the bench at the new revision must fail on each
   * - fault
     - the stage without the spare wiring
     - equivalence must fail on it
   * - rebuilt
     - ``doc/tables/spare_cells_rev3.txt``
     - the committed spare-cell list equals the built one

The project's own checks add two comparisons with release 2.0. The held-wire
check (``scripts/compare_wires.py``) requires every clock net, every net of
the receive bands and every net of the DAQ output flops to keep release
2.0's pins and wires, apart from the nets whose pins the change itself
altered. The table comparison (``scripts/compare_tables.py``) compares the
per-port, output and clock tree tables at slow, typical and fast, nine in
all, line by line with release 2.0's, and fails on any difference or a
missing table. Each check is also run on a bad input and must fail on it.
``make signoff`` runs the revision's stage, its sign-off run, its views and
these checks after release 2.0's own, and fails if any of them fails.

In run 019 a trial of the stage, which then only re-tied the revision,
re-tied bit 0 (revision 2 to 3). Sign-off gave SIGNOFF PASS with 32 checks:
``frozen`` found no change of base layers, ports, placement, clock tree,
pins, pin order or outline, no cell was added, moved, resized or removed,
one net was rerouted against the trial's bound of 10, and the planted fault
failed the bench ("status word 0 08f0 gives design revision 2, expected 3").
The held-wire check kept 1,496 clock, 7,967 receive-band and 104 DAQ output
nets unchanged, and all nine tables were equal line for line.

Two limits apply to any metal fix. Up to release 4.0 spare flops exist on
``clk_core`` only, and no spare group stands in the receive strip, so a fix
in a receive clock domain has no spare flop. A core spare moved onto a
receive tree by metal would stay in the core part of its scan chain past
the lockup latch. In shift its clock would then come from another branch
than its neighbors' with no lockup latch between them (EVB design review,
Release 2.0, M7). Metal fixes of those releases are therefore limited to the
``clk_core`` domain. From release 4.1 a fix in a receive domain takes the
spares of its own port's receive groups (Spare-cell map). A functional
metal fix must also re-tie the revision in the same change, to a number that
no release has used. Otherwise the chip still reads its old revision, the
bench, the equivalence proof and the RTL check all pass, and software cannot
tell the fixed chip from the one before (EVB design review, Release 2.0,
M4). Such a fix carries the new revision as a patch in its series and a
planted fault in which the revision still reads its start, as revision 3
does. A later revision starts from the last revision's final database, so
that its spares and wires stay, and is judged against that layout. Each
functional metal revision is listed in these notes with its change.

Release 1.2
-----------

Release 1.2 is revision 1 of the chip, made as an ECO of six cells on
release 1.1's layout. The integrator takes its views from
``build/rev1/flow/views`` (``make signoff``, or ``make rev1-gds`` and
``make FLOW_DIR=build/rev1/flow views`` after a revision 1 sign-off run), in
a checkout of its release commit 69bfd62.

Nothing changes at the pins physically. The pad ring, pad order, bond pads,
die, abstract and supply pads are release 1.1's, and sign-off's ``frozen``
check found no change of ports, pins, pin order, outline or placement. The
per-port input tables, the DAQ output tables and the clock trees are equal
to release 1.1's line for line (``doc/tables``, run 017), but for one more
flop on clk_core and 1 ps on its earliest SRAM clock pin. Power (73.0 mW)
and IR drop (0.104% and 0.126%) are unchanged to the figures given here.
The GDS differs (sha256 ab30596b...5c8f5), as do the netlists, the timing
models and the SPEF, by the six cells and the 28 nets that were routed again.

The behaviour at the pins changes in two places, both in the EVB interface:

- ``stat_error`` is also set when a port in the merge times out, in the
  cycle in which its ``stat_link`` falls (Link time-out flag). An enabled
  port with no board sets it ``LINK_TIMEOUT`` cycles after ``rst_n``, so the
  DAQ software should disable unused ports before it clears the flags.
- Bits 15:10 of status word 0 carry the design revision: 0 in releases 1.0
  and 1.1, 1 in release 1.2. Software that compared the whole word must mask
  those bits.

The boards' marker interval is now stated against the time-out window:
at most ``LINK_TIMEOUT`` + 1 core cycles between markers, measured on
``clk_core`` (EVB interface, Records).

Supplies and pads
-----------------

The die is 2,401 x 3,059 um (run 002). Every pad cell carries a 70 x 70 um
bond pad on its outside edge, and the abstract's pins are those bond pads.
The core supply is 1.2 V nominal and the pad ring 3.3 V. Timing is checked
at corners that cover 1.08 to 1.32 V on the core and 3.0 to 3.6 V on the
ring.

The core grid assumes every supply pad bonded, six Vdd and six Vss pads
sharing the load, and the east side's two pad-ring pairs feed its 18
outputs, which switch 16 mA each into 10 pF. On the sustained workload the
chip took 73.0 mW at the typical corner in release 1.1, 55.2 mW of it in the
pads, and the static drop in the core was 1.25 mV on VDD and 1.52 mV on VSS
(0.104% and 0.126%, run 014). Release 3.0's drop is 0.102% on VDD and 0.110%
on VSS at 100 MHz and 0.108% and 0.116% at 111 MHz (run 023).

Power
~~~~~

The table gives the chip's power for supply and package planning, as
sign-off's power check reads it on the final layout with every output into
10 pF (EVB specification, Power). The typical corner is 1.2 V on the core
and 3.3 V on the ring at 25 C, and the fast corner, the largest, is 1.32 V
and 3.6 V at -40 C. The workload is the testbench's sustained run, all four
ports at full rate. Release 3.0's figures are run 024's and release 4.0's
are its release run's (run 026).

.. list-table:: Power by release (mW)
   :header-rows: 1

   * - case and corner
     - grade
     - 3.0 total
     - 3.0 pads
     - 3.0 core
     - 4.0 total
     - 4.0 pads
     - 4.0 core
   * - workload, typical
     - 100 MHz
     - 71.401
     - 53.215
     - 18.186
     - 67.907
     - 53.132
     - 14.775
   * - workload, typical
     - 111 MHz
     - 74.608
     - 55.672
     - 18.936
     - 70.981
     - 55.587
     - 15.394
   * - workload, fast
     - 100 MHz
     - 86.428
     - 63.845
     - 22.583
     - 82.164
     - 63.744
     - 18.419
   * - workload, fast
     - 111 MHz
     - 90.274
     - 66.792
     - 23.482
     - 85.848
     - 66.690
     - 19.157
   * - idle, typical
     - 100 MHz
     - 44.060
     - 28.599
     - 15.460
     - 42.962
     - 28.599
     - 14.362
   * - idle, typical
     - 111 MHz
     - 48.535
     - 31.774
     - 16.761
     - 47.314
     - 31.774
     - 15.540

The largest figure of release 4.0, at the fast corner and 111 MHz, is
19.2 mW of core, 14.5 mA at 1.32 V, and 66.7 mW of pads, 18.5 mA at 3.6 V
if all of it is taken from the ring (release 3.0: 23.5 mW and 17.8 mA of
core). Nearly all the pad power is in the 18 DAQ outputs, so a lighter load
on the DAQ link takes less.

The idle figure fell less than the workload's, 1.1 to 1.2 mW of core, and
the merger takes more than in release 3.0 (4.46 against 3.48 mW at
100 MHz, run 026 against run 024). While a queue shows no head, the
merger's gate on its copy opens in every cycle, since it opens whenever the
head is popped or not valid, and so do the gates behind it. Between markers
every queue is empty, so in the idle case those registers load every cycle
and the gates and their flags come on top. Release 4.1 takes that enable
from the queue's own head load, and on its own layout the idle core took
10.969 mW at 100 MHz and 11.777 mW at 111 MHz, the merger 1.205 and
1.337 mW (EVB specification, Release 4.1, run 027). Release 4.1's own
figures at each case and corner come from its release run. Its receive
spare groups and their ties take 0.023 mW on the workload at 100 MHz
(run 028).

The idle case sends only time markers, one from each board every 81.5 us,
so no event record leaves. The DAQ link is still busy, because status
records go out whenever it would be idle, and the pads take more than half
of the workload figure. The idle figure is therefore not a standby figure.
The chip has no low-power state, and nothing was measured with ``clk_core``
stopped.

The ``scan_out`` pads hold still in normal operation, because each scan
chain ends on a spare flop whose D is tied low. A metal fix that takes one
of those four spare flops would put its data on a ``scan_out`` pad, and
with 10 pF on the pin a toggling ``scan_out`` takes about as much as a DAQ
data line.

Pads
----

The ring holds 84 pads: 60 signal pads and 24 supply pads, with four
corner cells and I/O fillers in the gaps. The supply pads are spread over
the sides as follows.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - Vdd
     - Vss
     - IOVdd
     - IOVss
   * - west
     - ports 0 to 3, north to south (24)
     - 1
     - 1
     - 1
     - 1
   * - east
     - DAQ link with ``tx_clk`` in the middle (18)
     - 2
     - 2
     - 2
     - 2
   * - north
     - ``rst_n``, ``clk_core``, ``test_mode``, ``scan_en`` (4)
     - 2
     - 2
     - 2
     - 2
   * - south
     - scan chains and status pins (14)
     - 1
     - 1
     - 1
     - 1

On the west side the pad-ring pair sits at the two ends and the core pair
between ports 0 and 1 (Vdd) and between ports 2 and 3 (Vss). The east and
south sides start and end with their supply pads, and the north side has one
group of four at each end of its signal pads.

The list below gives every pad in the order of the EVB interface, Pins (west
from north to south, east from south to north, north and south from west to
east), with the center of its bond pad in die coordinates. It is written by
``scripts/pad_table.py`` from the final DEF of run 007, and the floorplan
and the pad ring have not changed since.

.. include:: tables/pad_list.txt
   :literal:

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - frequency
     - notes
   * - ``clk_core``
     - in
     - 100 MHz or 111 MHz by grade, at most 25 MHz for scan shift
     - a 50% duty cycle at the pin, because ``tx_clk``'s duty cycle follows
       it one for one
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 50 MHz, data on both edges
     - one clock per board from its own oscillator, data and frame valid
       from 3.0 ns before to 3.0 ns after every edge, at the board edge
       below
   * - ``tx_clk``
     - out
     - the frequency of ``clk_core`` whenever it runs
     - ``clk_core`` inverted, forwarded with the data

The receive clocks are asynchronous to ``clk_core`` and to each other. The
receive path is balanced for the edge that a board driver with its trace,
connector and package gives at the pad pin, modelled by an ``sg13g2_buf_2``
into the pad and its bond pad: 1.54 ns rising and 1.20 ns falling at slow,
0.96 and 0.70 ns at typical, 0.59 and 0.46 ns at fast (10 to 90%). Board
designers should aim at that edge.

.. list-table:: Input spread, worst port, against 0.6 ns (release 1.1, run 014)
   :header-rows: 1

   * - edge at the pad, slow, rising / falling
     - slow
     - typical
     - fast
   * - 1.22 / 0.94 ns (sharper end measured)
     - 0.776
     - 0.544
     - 0.344
   * - 1.54 / 1.20 ns (the design edge)
     - 0.585
     - 0.439
     - 0.264
   * - 2.20 / 1.72 ns (slower end measured)
     - 1.091
     - 0.525
     - 0.332

At typical and fast the spread stays within 0.6 ns over the whole range from
the sharper to the slower end. At slow it meets the limit only near the
design edge, where every port meets it (0.570 to 0.585 ns). The ends of the
range were measured on the same layout by changing the capacitance that the
table scripts add at each pad pin, 0.04 and 0.25 pF in place of the bond
pad's 0.11 pF (run 013). The input window of 3.0 ns on each side is met with
at least 2.19 ns of setup slack and 1.98 ns of hold slack at slow (sign-off,
run 014), so the spread limit is the tighter one (EVB specification, Input
timing budget). The output link carries exactly four
boards at full rate on nominal clocks. A board whose oscillator runs 100 ppm
faster than ``clk_core`` and sends at full rate with no gap fills its queue
after about 0.8 s and then loses records as overflows, so full-rate traffic
must have gaps or markers now and then.

Reset and start
---------------

``rst_n`` is asynchronous and active low. Nothing filters it, so a glitch on
the pin starts a reset. The sequence after power-up is:

1. Hold ``test_mode`` and ``scan_en`` low, and run ``clk_core``.
2. Hold ``rst_n`` low for at least 1 us, which covers 100 core cycles and 50
   cycles of every receive clock that runs.
3. Release ``rst_n``. Each receive side is ready within 6 of its own cycles.
   A board whose clock is stopped at the release leaves its port empty until
   the clock runs.
4. The chip sweeps its pixel map for 1,024 core cycles (10.24 us). Pulses
   and configuration records that arrive meanwhile wait in the queues.
5. Send the settings as register and map writes on port 0 (EVB interface,
   Registers and Pixel map). All ports are enabled after reset, and
   ``LINK_TIMEOUT`` is 100,000 core cycles (1 ms).

Every board must start each record, pulse or marker, at most 81.5 us of
board time after the timestamp of its previous record (EVB interface,
Records), so an idle board sends a marker at least that often, stamped with
the time of its first nibble. The bound is the same at 100 and 111 MHz. A
longer gap does not time the port out, but the merge waits for the quiet
board while the busy ports' queues fill, and they lose records. With markers
0.95 ms apart each port at full rate drops about 5,425 of the 5,937 records
that it sends between two markers, and a board that sends one pulse every
200 us and no markers costs each of three busy ports about 738 records per
gap. The time-out only takes a board that has stopped out of the merge.

The host must apply ``rst_n`` again when the boards restart their time base,
and after all links have been down for more than 2^31 ticks (about 21 s).
The time reference survives a time-out of every link, so without that reset
pulses from restarted boards are dropped as late, and after 2^31 ticks the
timestamp compare can no longer tell earlier from later (EVB interface,
Merge rules). A single port can be reset alone through ``PORT_RESET`` (EVB
interface, Resets), which keeps every counter.

Start-up settings by grade
--------------------------

One layout is signed off at two grades, with ``clk_core`` at 10 ns (100 MHz)
and at 9.0 ns (111 MHz). Three registers count core cycles or are checked
against them, so after the map sweep the host writes them on port 0 for the
grade before it relies on the status pins (EVB interface, 111 MHz grade):

.. list-table::
   :header-rows: 1

   * - register
     - 100 MHz
     - 111 MHz
   * - ``LINK_TIMEOUT``
     - 100,000 (the reset value, 1.0 ms)
     - 111,112 (1.0 ms)
   * - ``WINDOW_TIME``
     - 48 to 96, reset value 64
     - 53 to 96 at ``CROSSTALK_TIME`` 8, reset value 64
   * - ``CROSSTALK_TIME``
     - at most ``WINDOW_TIME`` - 40, reset value 8
     - at most floor((9 (``WINDOW_TIME`` - 8) - 320) / 10), 18 at
       ``WINDOW_TIME`` 64 and 47 at 96, reset value 8

The write of 111,112 keeps the time-out at 1.0 ms at 111 MHz, so a board
that stops leaves the merge after the same time at both grades. Boards that
keep the 81.5 us record gap (see Reset and start) are far inside either
value and never time out.

The chip refuses a ``WINDOW_TIME`` below ``CROSSTALK_TIME`` + 40, which is
exactly the neighbor reach at 10 ns. At 9.0 ns that check lets through
values that lose a crosstalk veto (``CROSSTALK_TIME`` 8 with ``WINDOW_TIME``
48 to 52), so the host must keep to the 111 MHz column itself. The reset
values of both registers are inside the rule at both grades. When the host
changes both, it writes ``WINDOW_TIME`` first when raising the window and
``CROSSTALK_TIME`` first when lowering it, so the chip accepts each write.

Test pins
---------

``test_mode`` and ``scan_en`` must be held low in normal use. ``scan_in[3:0]``
are then ignored and can be tied low, and ``scan_out[3:0]`` are meant only for
test and can be left open or taken to a test header.

DAQ link
--------

Every output is specified into 10 pF, board trace and DAQ input together.
``tx_data`` and ``tx_valid`` change within 1.5 ns of the falling edge of
``tx_clk`` at the pins, and the DAQ captures them on the rising edge of
``tx_clk``, which leaves it 3.5 ns on each side. These limits hold at the
chip's pins, so any skew that the board adds between ``tx_clk`` and the data
lines comes out of the DAQ's margin. In release 1.1 (run 014) the
outputs change as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - change after ``tx_clk``'s falling edge
     - -0.119 to +1.045 ns
     - -0.054 to +0.831 ns
     - -0.039 to +0.667 ns
   * - ``tx_clk`` high / low at the pin
     - 4.178 / 5.822 ns
     - 4.330 / 5.670 ns
     - 4.433 / 5.567 ns
   * - DAQ margin before / after its capture edge
     - 4.777 / 4.059 ns
     - 4.839 / 4.277 ns
     - 4.900 / 4.394 ns

These take ``clk_core`` at a 50% duty cycle at its pin (EVB specification,
Output timing budget).

The latency from the queue head to the first output beat is fixed at 7 +
``WINDOW_TIME`` core cycles, so the DAQ can align records at a fixed offset.
From a record's last input beat to its first output beat the bench run
``test=status_phase`` measured 815.5 to 824.9 ns at ``WINDOW_TIME`` 64. The
spread of about one core cycle comes from the crossing into the core clock.
Each cycle of ``WINDOW_TIME`` moves the offset by 10 ns.

Status pins
-----------

``stat_link[3:0]``, ``stat_drop`` and ``stat_error`` are quasi-static. They
change at most once a core cycle and are timed as asynchronous outputs with
no clock relation, so they must be read by slow logic or through a
synchronizer. ``stat_link[N]`` is high while port N takes part in the merge.
``stat_drop`` and ``stat_error`` are sticky and are cleared by ``rst_n`` and
by a write to ``FLAG_CLEAR`` (EVB interface, Status pins). The counters
behind them come out in the status records on the DAQ link.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/flow/views``. On
release 3.0, ``make signoff`` builds them once for each grade, into
``build/flow/views`` at 10 ns and ``build/flow/views_111`` at 9.0 ns, with
``VIEWS``, ``VIEW_WORK``, ``SIGNOFF_OUT`` and the grade's core period
``VIEW_PERIOD_NS`` set. For earlier releases, in a checkout of their commit,
it builds them into ``build/flow/views``, or for
release 1.2, in a checkout of commit 69bfd62, with ``FLOW_DIR=build/rev1/flow``
into ``build/rev1/flow/views`` from the revision 1 database and its sign-off
run. It runs
after the sign-off run, because it takes the signed-off database and
sign-off's own extraction, and ``make signoff`` calls it between the
sign-off command and the project's own checks. It then reads
every view back beside the source that it came from and writes the result
to ``readback.txt`` in the same folder. Any disagreement fails the target.
None of the views is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
     - read back against
   * - GDS, with seal ring and fill on every layer
     - ``evb_chip.gds``, ``evb_chip.gds.sha256``
     - the final GDS, copied
     - its checksum against the GDS that sign-off checked, the top cell,
       unit and outline against the DEF, the seal ring's layers and the
       fill shapes of every layer
   * - LEF abstract
     - ``evb_chip.lef``
     - the database, with the pin shapes cut out of the bond pads'
       obstructions
     - the die size, every pin's name, use, direction, shapes and side, one
       pin shape on each bond pad, one rail shape for each supply pad, and
       no obstruction over a pin
   * - netlist
     - ``evb_chip.v``
     - the final netlist that sign-off read, copied
     - its instances and connections against the database, physical cells
       left out
   * - netlist for simulation
     - ``evb_chip_sim.v``
     - the database, without physical cells, fill, decaps and antenna
       diodes
     - its instances and connections against the database
   * - SPEF, one for each corner
     - ``evb_chip_slow.spef``, ``evb_chip_typ.spef``, ``evb_chip_fast.spef``
     - sign-off's own parasitics, copied
     - their checksums, their nets against the routed nets, the nets that
       sign-off loaded and the wire capacitance that it reported
   * - Liberty, one for each corner
     - ``evb_chip_slow.lib``, ``evb_chip_typ.lib``, ``evb_chip_fast.lib``
     - the database in the functional mode on that corner's SPEF, without
       the board's driving cell, with each rx setup and hold arc padded to
       sign-off's slack
     - the setup and hold slack of every rx arc (port and capture edge) and
       every ``tx_data`` and ``tx_valid`` pin, with the model as one cell on
       a board, against sign-off's, never optimistic and within the bounds
       below
   * - SDC, one for each mode
     - ``evb_chip_func.sdc``, ``evb_chip_shift.sdc``
     - the constraints that sign-off read, copied
     - their checksums against sign-off's record, and each mode's clocks
       and periods against the clocks that sign-off timed
   * - spare-cell list (release 2.0 and revision 3)
     - ``evb_chip_spares.txt``
     - the list that ``scripts/spare_list.py`` writes from the final DEF
       after the last stage, copied
     - not read back, but the project's own checks run the same script on
       the same DEF with the distance bound and against the placed DEF

The kit has one set of extraction rules, so sign-off extracts once and
scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one.
The three SPEF files are those scaled files. In release 1.1 (run 014) they
hold 333.125, 297.433 and 261.741 pF of wire at slow, typical and fast.

The timing models cannot match sign-off exactly. The read-back therefore
allows a model to be pessimistic, within a bound for each pin class, and
never optimistic, arc by arc at every corner.

.. list-table:: Timing model against sign-off, slack difference (release 1.1, run 014)
   :header-rows: 1

   * - pins
     - pessimistic bound
     - optimistic bound
     - slow
     - typical
     - fast
   * - ``tx_data``, ``tx_valid``
     - 460 ps
     - none allowed
     - 365 to 390 ps pessimistic
     - 226 to 241 ps pessimistic
     - 146 to 157 ps pessimistic
   * - ``rx_data``, ``rx_frame``, each capture edge
     - 10 ps
     - none allowed
     - 0.5 to 1.5 ps pessimistic
     - 0.5 to 1.4 ps pessimistic
     - 0.5 to 1.5 ps pessimistic

The output arcs of a model start at the ``clk_core`` pin, so a parent puts
the 5% derate on the whole arc and cannot credit the clock path that the
output flops and ``tx_clk`` share, and with the ``sg13g2_buf_2`` at the
``clk_core`` pin that shared path also holds the board driver's own 0.57 ns
at slow. A parent that times with the slow model therefore sees a setup
slack of -0.243 ns on the DAQ outputs, where sign-off found +0.152 ns, and
the outputs change -0.516 to +1.443 ns about ``tx_clk``'s falling edge
instead of -0.112 to +1.048 ns. That setup miss is pessimism of the model
and not a fault of the chip. The figures in DAQ link above are sign-off's.

The router's timer, which writes the models, gives the RC-loaded nets
inside the receive balancing stages a different slew from sign-off's timer.
A raw model therefore reads the input window optimistic by an amount that
differs from arc to arc: up to 24.5 ps at slow, 15.3 ps at typical and
6.7 ps at fast on the release 1.0 layout. ``make views`` times each rx setup
and hold arc (one port and one edge of its clock) against sign-off's slack
on the same layout and corner. It raises that arc's constraint tables by the
optimism plus half a picosecond, rounded up to whole picoseconds, and lists
the padding at the head of the model. The padding is measured at every
build, so it follows the layout. On release 1.1 it comes to 16 to 25 ps on
hold and 3 to 16 ps on setup at slow, 7 to 16 and 3 to 7 ps at typical, and
7 to 8 and 4 to 7 ps at fast (run 014). The read-back allows no optimism on
any arc, so a parent that times the board links with the models sees at
most 1.5 ps less slack than sign-off found. Sign-off gives one slack per
endpoint, so the two data edges of an arc are padded alike, and the padding
is measured at the buf_2 board edge only.

The read-back of release 1.1's views (run 014) passes for every view: the
GDS (its checksum is that of the GDS that sign-off passed, 7b85816f...442d0,
with fill on every layer), the abstract, both netlists, the three SPEF files,
the two SDC files and all three timing models. Its last line reads
``READBACK PASS: every view agrees with its source``. A second build of
release 1.1 from a fresh clone (run 015) gave the same GDS byte for byte.
The read-back of release 1.2's views, built from the revision 1 database
(run 017), passes for every view as well, with the revision 1 GDS of sha256
ab30596b...5c8f5. Its timing-model padding was not tabled against sign-off
as above.

The flow writes the GDS library and structure date records as zeros, so two
builds of one layout give the same file byte for byte. Two builds from run
012's final DEF in two folders gave the same file, 16055a9e...4cbef, which is
the release 1.0 GDS exactly with its 439 date records zeroed; KLayout's
``strmcmp`` and an XOR of the two find no difference. The release 1.0 file
(92948acf...de232) still holds the time at which it was written, so every
rebuild of b8484e8 gives another checksum. To check that file against a
rebuild, compare the two with ``strmcmp`` or an XOR, or zero the date fields
of every BGNLIB and BGNSTR record and compare the checksums. A rebuild with
another installation of the kit can still differ in one text label of the
seal ring, which names the kit's git commit (``Unknown`` here, because the
installed kit is not a git checkout).

What the views do not model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Glitch power. The power figures take their switching activity from a
  zero-delay simulation of the sustained workload.
- SRAM timing at -40 C. The kit gives the SRAMs a fast view only at -55 C,
  so the fast corner (``fast_1p32V_m40C``) takes its SRAM timing from that
  view (EVB specification, Clocks and modes).
- Crosstalk. No signal-integrity analysis was run, and the window's long
  broadcast and gather wires across its 24 entries were not checked for
  coupling.
- The insides of the pads and the SRAMs. Timing, the abstract and the
  netlists take them from the kit's own views, and nothing inside them was
  checked here.
- The common-path credit of the clock tree, in the Liberty models, as
  described above.
