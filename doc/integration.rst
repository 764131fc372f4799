EVB integration notes
=====================

The EVB is one flat chip on IHP SG13G2 with its own pad ring. It takes four
front-end boards on 4-bit DDR links with forwarded clocks and sends one
time-ordered stream to the DAQ on a 16-bit SDR link with a forwarded clock.
One layout is signed off at two grades, with ``clk_core`` at 100 MHz and at
111 MHz. These notes are for whoever places the chip on a board and connects
the boards and the DAQ. Every pin, record and register is given in the EVB
interface, and the budgets behind the figures here are in the EVB
specification.

The notes describe release 4.2, built from commit 6c573e4, whose views the
integrator receives. Its release run (run 033) built the layout from a fresh
clone, passed sign-off at both grades, read every view back and passed all
28 of the project's own checks at each grade. Release 4.2 is release 4.1
with the core ring's two lines 5 um apart, and its pins, netlist,
placement, scan chains and spare groups are release 4.1's (Release 4.2
below). Every measured figure below comes from run 033's sign-off reports,
views and own checks unless it names another release and run. Rules and bounds at the pins (supply ranges, reset
length, record gap, register ranges, the DAQ window) are the EVB interface's
and specification's, derived there and not measured. Earlier releases, and what an integrator of one of them
must know, are in Release history at the end.

Supplies and pads
-----------------

The die is 2,401 x 3,059 um. Every pad cell carries a 70 x 70 um bond pad on
its outside edge, and the abstract's pins are those bond pads. The core
supply is 1.2 V nominal and the pad ring 3.3 V. Timing is checked at corners
that cover 1.08 to 1.32 V on the core and 3.0 to 3.6 V on the ring.

The core grid assumes every supply pad bonded, with six Vdd and six Vss pads
sharing the load. The east side's two pad-ring pairs feed its 18 outputs,
which switch 16 mA each into 10 pF. On the sustained workload at the typical
corner the static drop in the core stays far inside the specification's 3%
on each rail:

.. list-table:: Static IR drop on the workload, typical (run 033)
   :header-rows: 1

   * - grade
     - VDD
     - VSS
   * - 100 MHz
     - 1.03 mV (0.086%)
     - 1.01 mV (0.084%)
   * - 111 MHz
     - 1.10 mV (0.092%)
     - 1.06 mV (0.088%)

Pads
~~~~

The ring holds 84 pads: 60 signal pads and 24 supply pads, with four corner
cells and I/O fillers in the gaps. The supply pads are spread over the sides
as follows.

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
``scripts/pad_table.py`` from release 4.2's final DEF (run 033), and the
final DEFs of runs 007 and 029 gave the same list line for line.

.. include:: tables/pad_list.txt
   :literal:

Power
-----

The table gives the chip's power for supply and package planning, as
sign-off's power check reads it on the final layout with every output into
10 pF (EVB specification, Power). The typical corner is 1.2 V on the core and
3.3 V on the ring at 25 C, and the fast corner, the largest, is 1.32 V and
3.6 V at -40 C. The workload is the testbench's sustained run, with all four
ports at full rate. The core figure is the total less the pads.

.. list-table:: Power in mW (run 033)
   :header-rows: 1

   * - case and corner
     - grade
     - total
     - pads
     - core
   * - workload, typical
     - 100 MHz
     - 67.705
     - 53.132
     - 14.574
   * - workload, typical
     - 111 MHz
     - 70.363
     - 55.587
     - 14.776
   * - workload, fast
     - 100 MHz
     - 81.913
     - 63.744
     - 18.169
   * - workload, fast
     - 111 MHz
     - 85.089
     - 66.690
     - 18.399
   * - idle, typical
     - 100 MHz
     - 39.678
     - 28.599
     - 11.079
   * - idle, typical
     - 111 MHz
     - 43.660
     - 31.774
     - 11.886

The largest figure, at the fast corner and 111 MHz, is 18.4 mW of core,
13.9 mA at 1.32 V, and 66.7 mW of pads, 18.5 mA at 3.6 V if all of it is
taken from the ring. Nearly all the pad power is in the 18 DAQ outputs
(53.091 of the 53.132 mW of pads on the workload at typical and 100 MHz), so
a lighter load on the DAQ link takes less.

The idle case sends only time markers, one from each board every 81.5 us, so
no event record leaves. The DAQ link is still busy, because status records
go out whenever it would be idle, and the pads take more than half of the
workload figure. The idle figure is therefore not a standby figure. The chip
has no low-power state, and nothing was measured with ``clk_core`` stopped.

In the idle case the merger takes 1.223 mW at 100 MHz and 1.357 mW at
111 MHz, since its copy of a queue head loads only when the queue has loaded
a new head. Both idle cores meet the bounds of the EVB specification
(Power, Measurements and bounds), 12.92 and 13.98 mW, and both mergers stay
below release 3.0's 3.48 and 3.87 mW (run 024). The receive spare groups and their ties take 0.023 mW on
the workload at typical at either grade.

The ``scan_out`` pads hold still in normal operation, because each scan
chain ends on a spare flop whose D is tied low. A metal fix that takes one
of those four spare flops would put its data on a ``scan_out`` pad, and with
10 pF on the pin a toggling ``scan_out`` takes about as much as a DAQ data
line.

The splits of every case by group of cells and by unit are in
``doc/tables`` (``power_4.2_*.txt``), beside those of releases 3.0, 4.0 and
4.1.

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
into the pad and its bond pad: 1.544 ns rising and 1.199 ns falling at slow,
0.961 and 0.699 ns at typical, 0.594 and 0.461 ns at fast (10 to 90%). Board
designers should aim at that edge. At that edge every port keeps its input
spread (data pad-to-D minus clock pad-to-CK) within the specification's
0.6 ns at every corner:

.. list-table:: Input spread at the design edge, ns (run 033)
   :header-rows: 1

   * - corner
     - port 0
     - port 1
     - port 2
     - port 3
   * - slow
     - 0.569
     - 0.570
     - 0.574
     - 0.570
   * - typical
     - 0.452
     - 0.454
     - 0.457
     - 0.454
   * - fast
     - 0.274
     - 0.275
     - 0.277
     - 0.275

The input window of 3.0 ns on each side of an edge is met with at least
2.125 ns of setup slack (``u_core.u_rx1.fall_data[3]``, from
``rx_data1[3]``) and 2.050 ns of hold slack (``u_core.u_rx2.rise_data[1]``,
from ``rx_data2[1]``) at slow, as sign-off timed every rx capture end at
both grades. The spread limit is therefore the tighter one (EVB
specification, Input timing budget).

A board whose edge is sharper or slower than the design edge widens the
spread. Run 030 measured the two ends of the range on release 4.1's layout,
rebuilt byte for byte, with sign-off's parasitics. They were not measured
on release 4.2, whose spread at the design edge lies within 2 ps of release
4.1's on every port and corner. It changed the
capacitance that the table scripts add at each pad pin to 0.04 and 0.25 pF
in place of the bond pad's 0.11 pF, as runs 013 and 022 did on releases 1.1
and 3.0. Port 2 is the worst port at every corner and at both ends.

.. list-table:: Input spread of the worst port over the board-edge range, ns (release 3.0, run 022, in parentheses)
   :header-rows: 1

   * - edge at the pad pin, slow, rising / falling
     - slow
     - typical
     - fast
   * - 1.218 / 0.940 ns (0.04 pF, sharper end, run 030)
     - 0.804 (0.791)
     - 0.562 (0.556)
     - 0.357 (0.353)
   * - 1.544 / 1.199 ns (the design edge, release 4.1, run 029)
     - 0.575
     - 0.458
     - 0.277
   * - 2.196 / 1.718 ns (0.25 pF, slower end, run 030)
     - 1.034 (1.070)
     - 0.493 (0.519)
     - 0.312 (0.330)

At typical the ends give edges of 0.772 / 0.558 ns and 1.338 / 0.979 ns, and
at fast 0.487 / 0.376 ns and 0.808 / 0.631 ns. The spread stays within
0.6 ns at typical and fast over the whole range, and at slow it meets the
limit only near the design edge, as on earlier releases. Release 1.1 read
0.776 and 1.091 ns at slow at the two ends (run 013).

Inside the chip ``clk_core`` reaches its 5,808 flops 2.668 to 2.975 ns after
its pad pin at slow (skew 0.307 ns), and each receive clock reaches its flops
2.280 to 2.510 ns after its pad pin (skew at most 0.221 ns, on port 2),
against the specification's 3.5 ns of insertion and 0.6 and 0.5 ns of skew.
The full tables at each corner are ``doc/tables/clock_tree_*.txt``.

At 100 MHz the DAQ link carries exactly four boards at full rate on nominal
clocks. A board whose oscillator runs 100 ppm faster than ``clk_core`` and
sends at full rate with no gap fills its queue after about 0.8 s and then
loses records as overflows, so full-rate traffic must have gaps or markers
now and then. At 111 MHz one output slot in ten is free, so a backlog in the
queues drains.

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
4. The chip sweeps its pixel map for 1,024 core cycles (10.24 us at
   100 MHz). Pulses and configuration records that arrive meanwhile wait in
   the queues.
5. Send the settings as register and map writes on port 0 (EVB interface,
   sections Registers and Pixel map), starting with those of the grade (Start-up
   settings by grade). All ports are enabled after reset, and
   ``LINK_TIMEOUT`` is 100,000 core cycles (1 ms at 100 MHz).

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

``test_mode`` and ``scan_en`` must be held low in normal use.
``scan_in[3:0]`` are then ignored and can be tied low, and ``scan_out[3:0]``
are meant only for test and can be left open or taken to a test header.

For scan test ``test_mode`` is high and ``clk_core`` runs at 25 MHz at most
(EVB interface, Test pins). Chain N runs from ``scan_in[N]`` through port N's
falling-edge capture flops, its rising-edge receive flops with the port's
receive spare flops, a lockup latch and a quarter of the core flops, and
ends on a ``clk_core`` spare flop at ``scan_out[N]``. A tester's pattern
takes as many shift cycles as the longest chain.

.. list-table:: Scan chains (runs 029 and 033)
   :header-rows: 1

   * - chain
     - flops
     - falling edge of ``rx_clkN``
     - ``rx_clkN``
     - ``clk_core``
   * - 0
     - 1,626
     - 5
     - 169
     - 1,452
   * - 1
     - 1,624
     - 5
     - 167
     - 1,452
   * - 2
     - 1,624
     - 5
     - 167
     - 1,452
   * - 3
     - 1,624
     - 5
     - 167
     - 1,452

The project's own scan check shifts a pattern through every chain of the
final netlist and gets it back after exactly the chain's length.

DAQ link
--------

Every output is specified into 10 pF, board trace and DAQ input together.
``tx_data`` and ``tx_valid`` change within 1.5 ns of the falling edge of
``tx_clk`` at the pins, and the DAQ captures them on the rising edge of
``tx_clk``. That leaves the DAQ 3.5 ns on each side of its capture edge at
100 MHz and 3.0 ns at 111 MHz. These limits hold at the chip's pins, so any
skew that the board adds between ``tx_clk`` and the data lines comes out of
the DAQ's margin. The outputs change as follows (the output tables in
``doc/tables``):

.. list-table:: DAQ outputs at the pins (run 033)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - change after ``tx_clk``'s falling edge, either grade
     - -0.121 to +1.042 ns
     - -0.055 to +0.827 ns
     - -0.040 to +0.662 ns
   * - ``tx_clk`` high / low at the pin, 100 MHz
     - 4.222 / 5.778 ns
     - 4.355 / 5.645 ns
     - 4.448 / 5.552 ns
   * - DAQ margin before / after its capture edge, 100 MHz
     - 4.736 / 4.101 ns
     - 4.818 / 4.300 ns
     - 4.890 / 4.408 ns
   * - ``tx_clk`` high / low at the pin, 111 MHz
     - 3.722 / 5.278 ns
     - 3.855 / 5.145 ns
     - 3.948 / 5.052 ns
   * - DAQ margin before / after its capture edge, 111 MHz
     - 4.236 / 3.601 ns
     - 4.318 / 3.800 ns
     - 4.390 / 3.908 ns

These take ``clk_core`` at a 50% duty cycle at its pin (EVB specification,
Output timing budget).

The latency from the queue head to the first output beat is fixed at 7 +
``WINDOW_TIME`` core cycles, so the DAQ can align records at a fixed offset.
The latency probes of the project's own checks read 71 core cycles at
``WINDOW_TIME`` 64, against the specification's limit of 8 +
``WINDOW_TIME``. From a record's last
input beat to its first output beat the bench run ``test=status_phase``
measured 815.51 to 824.90 ns at 100 MHz and 738.59 to 747.24 ns at 111 MHz,
both at ``WINDOW_TIME`` 64. The spread of about one core cycle comes from
the crossing into the core clock. Each cycle of ``WINDOW_TIME`` moves the
offset by one core period (10 ns or 9.0 ns).

Status pins
-----------

``stat_link[3:0]``, ``stat_drop`` and ``stat_error`` are quasi-static. They
change at most once a core cycle and are timed as asynchronous outputs with
no clock relation, so they must be read by slow logic or through a
synchronizer. ``stat_link[N]`` is high while port N takes part in the merge.
``stat_drop`` and ``stat_error`` are sticky and are cleared by ``rst_n`` and
by a write to ``FLAG_CLEAR`` (EVB interface, Status pins). Release 4.2 reads
revision 3 in status word 0, so ``stat_error`` is also set by a link time-out
and ``stat_drop`` only by records lost to a full queue or arriving late
(EVB interface, Drop flag). An enabled port with no board times out
``LINK_TIMEOUT`` cycles after ``rst_n`` and sets ``stat_error``, so the DAQ
software should disable unused ports before it clears the flags. The
counters behind the flags come out in the status records on the DAQ link,
and bits 15:10 of status word 0 carry the design revision, so software must
mask them when it compares the whole word.

Spare cells and metal-only changes
----------------------------------

The chip carries spare cells and a design revision on tie cells, so that a
later fix can be made by a change of the metal and via layers alone. Release
4.2 has release 4.1's 37 spare groups, at the same places: 32 on ``clk_core`` and five in the receive clock
domains, one for each of ports 1 to 3 and two for port 0. Every spare is
free.

Spare-cell map
~~~~~~~~~~~~~~

The list of spare cells is written from the final layout straight after the
last stage (``scripts/spare_list.py``, ``reports/spare_cells.txt``), and
``make views`` copies it to ``evb_chip_spares.txt`` among the views. The
committed copy (``doc/tables/spare_cells.txt``, release 4.1's) must equal the
built list, which sign-off checks. The list opens with two comment lines and
has one line for each spare cell, with the columns below.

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

Its closing comment lines count the groups (complete ones among them), the
cells and tie cells, the spares in use and those free, and name the
``clk_core`` register farthest from a complete group and, for each port, the
receive register farthest from a complete receive group of that port. On
release 4.2 (run 033) they read:

.. code-block:: text

   # groups 37 (37 complete), cells 777 (629 spares and 148 ties)
   # spares in use 0, free 629
   # placed standard cells 38824, spares 2.00% of them (1.62% without the ties)
   # farthest clk_core register from a complete group: 377.9 um, u_core.u_queue1.pop_pointer[7]$_DFF_PN0_ (group 18), over 5744 registers, 95% of them within 188.7 um
   # farthest port 0 receive register from its 2 complete receive groups: 360.4 um, u_core.u_rx0.shift[66]$_DFF_PN0_, over 170 registers
   # farthest port 1 receive register from its 1 complete receive groups: 344.9 um, u_core.u_queue1.u_pop_sync.stage[6]$_DFF_PN0_, over 170 registers
   # farthest port 2 receive register from its 1 complete receive groups: 434.6 um, u_core.u_queue2.event_gray[2][0]$_DFFE_PN0P_, over 170 registers
   # farthest port 3 receive register from its 1 complete receive groups: 470.3 um, u_core.u_queue3.event_gray[0][2]$_DFFE_PN0P_, over 170 registers

Each group holds 21 cells on three adjacent rows. The EVB specification
lists the content and why (Spare cells).

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - kind
     - kit cell
     - count
   * - AND-OR inverting
     - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``
     - 1, 2
   * - NAND2, NOR2, AND2, OR2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``
     - 2, 1, 1, 1
   * - XOR2, multiplexer
     - ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - 1, 1
   * - inverters, buffer
     - ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1, 1, 1
   * - hold delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 1
   * - antenna diode
     - ``sg13g2_antennanp``
     - 1
   * - scan flops
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - tie-low cells
     - ``sg13g2_tielo``
     - 4

Every gate input and flop D is tied low through the group's tie cells. The
groups hold no tie-high cell, so a gate input that must be high is joined to
another input (an ``sg13g2_a22oi_1`` with both inputs of each pair joined is
a NOR2). The flops of a ``clk_core`` group are clocked from the ``clk_core``
tree, take the core reset and the scan enable, and are stitched into the
core part of the scan chains.

The ``clk_core`` groups are laid out on a grid of 6 columns by 7 rows over
the core (``SPARE_GRID``, about 273 x 328 um a cell), one in each grid cell
that holds ``clk_core`` registers. No group stands in the capture strip west
of the queue column, among the receive-clock cells and the clock muxes, or
in the DAQ output band by the east pads, and each keeps 20 um clear of them
(``SPARE_MARGIN``). More groups are added where a unit needs one or a
register would otherwise lie too far from a group. These units each have at
least one group beside them:

- the read sides of the four queues (``u_core.u_queue0`` to ``u_queue3``)
- the merger, the map and the window
- the framer and the status block

The configuration block and the rest of the core logic take the groups of
the grid around them. Every ``clk_core`` register must lie within 500 um of
a complete group (``SPARE_MAX_DISTANCE``, center to center), and the
project's own checks fail on the final layout otherwise. The 32 groups of
releases 4.1 and 4.2 are release 2.0's 31 and one beside the map unit. Thirty-one of them
stand at release 4.0's places cell for cell, and group 18, beside queue 1,
stands two rows (7.56 um) lower, because a receive register of the new
placement lay inside its keep-out (run 029).

Each port also has spare groups in its own receive clock domain, with the
same 21 cells as a core group.

.. list-table:: Receive spare groups
   :header-rows: 1

   * - item
     - receive group of port P
   * - names
     - ``u_spare_rxP_0`` and, where one group cannot reach every receive
       register of the port, ``u_spare_rxP_1`` (port 0 in releases 4.1 and
       4.2)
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
break both its timing and its place in the chain. Port 3 has the least
reach to spare, with its farthest receive register 30 um inside the 500 um.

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
Release 4.2 reads revision 3, so bits 0 and 1 are driven by their tie-high
cells, as in its final netlist.

.. list-table::
   :header-rows: 1

   * - revision bit
     - tie-high cell
     - tie-low cell
     - drives the bit in releases 4.1 and 4.2 (revision 3)
     - drives the bit in release 2.0 (revision 2)
   * - 0
     - ``u_core.u_status.u_revision.g_bit[0].u_high``
     - ``u_core.u_status.u_revision.g_bit[0].u_low``
     - tie-high
     - tie-low
   * - 1
     - ``u_core.u_status.u_revision.g_bit[1].u_high``
     - ``u_core.u_status.u_revision.g_bit[1].u_low``
     - tie-high
     - tie-high
   * - 2
     - ``u_core.u_status.u_revision.g_bit[2].u_high``
     - ``u_core.u_status.u_revision.g_bit[2].u_low``
     - tie-low
     - tie-low
   * - 3
     - ``u_core.u_status.u_revision.g_bit[3].u_high``
     - ``u_core.u_status.u_revision.g_bit[3].u_low``
     - tie-low
     - tie-low
   * - 4
     - ``u_core.u_status.u_revision.g_bit[4].u_high``
     - ``u_core.u_status.u_revision.g_bit[4].u_low``
     - tie-low
     - tie-low
   * - 5
     - ``u_core.u_status.u_revision.g_bit[5].u_high``
     - ``u_core.u_status.u_revision.g_bit[5].u_low``
     - tie-low
     - tie-low

The tie-high cells are ``sg13g2_tiehi`` and the tie-low cells
``sg13g2_tielo``. In the DEF the brackets of the names are escaped
(``g_bit\[0\]``). The cell that drives a bit is the one whose net has loads,
and the other cell's output sits on a net of its own with no load. A bit is
re-tied by swapping the two nets between the two outputs, so that the
partner drives the bit's loads. Only those two nets are routed again, and no
cell moves. For example, revision 3 moved bit 0's net from
``g_bit[0].u_low`` to ``g_bit[0].u_high`` on release 2.0's layout.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only fix of release 4.2 is a scripted stage on release 4.2's final
database, with its own reference netlist, sign-off configuration and checks.
The stage and its configuration were written for revision 3 of release 2.0
and are kept in commit cdfc7e3 (``flow/eco_revision.tcl``, ``eco/rev3.mk``,
``signoff/evb_rev3.toml``). Release 3.0 took revision 3 into its sources and
left them out, so a fix brings them over and points them at release 4.2's
final database and settings.

The stage reads ``build/flow/final.odb`` and records the master, place and
orientation of every cell. It re-ties the revision bits and, when
``ECO_LOGIC`` names a script, runs that script to wire the logic change from
free spare cells with the stage's procedures. Revision 3's script
(``flow/eco_drop_rule.tcl`` in cdfc7e3) takes the nearest spare group in
which every gate that the change needs is free, and takes each input from
the copy of its register's output (the net itself or a buffer's copy) that
has a pin nearest the group. It estimates the hold of the new paths before
routing and wires the group's hold delay cell in front of the cut D pin when
that hold is under ``ECO_HOLD_TARGET`` (0.05 ns) plus a 0.03 ns allowance.
A fix's own script must make the same choices and the same hold estimate,
since the stage does not. The stage then routes. A net that lost a pin loses
its wires and is routed anew. A net that only gained loads keeps its wires,
and the router adds branches to them, because new trees ran beside
clock-tree wires and changed the clock table (run 020). No cell is added,
moved, resized or removed, so the stage runs no repair and places no filler.
It puts a spare diode on a net that breaks the antenna rule. It stops on any
change of a cell, on a router or antenna violation, on a failing end in any
scene on its own extraction, and on a new path into the cut whose hold is
still under the target. It lists the changed nets, the spares used with
their functions and the old gates left in place in
``reports/eco_revision.txt``, the spares alone in ``reports/spares_used.txt``
and the new paths' slack in ``reports/eco_paths.txt``. Revision 3 needed
neither a delay cell nor a diode, so the delay-cell branch of its script and
the stage's diode branch have never been exercised.

The reference is a copy of the release's sources in the fix's build folder,
patched by the RTL, model, case and bench patches that ``eco/series`` lists
and synthesized with the release's settings (``make rev3-synth`` for
revision 3). One patch sets the design revision, and the cases made again by
the patched generator carry it in every status word 0, so sign-off's
equivalence check proves the changed layout against the RTL at the new
revision and the bench checks every word 0 for it. The sign-off
configuration takes the specification's limits and adds:

.. list-table::
   :header-rows: 1

   * - entry
     - setting
     - what it holds
   * - ``frozen``
     - start at the release's final DEF, keep ``base_layers``, ``ports``,
       ``placement``, ``clock_tree``, ``pins``, ``pin_order`` and
       ``outline``
     - every cell, fill included, in its place, and the ports, pin shapes,
       pin order, outline and clock tree unchanged
   * - goal
     - ``cells_added``, ``cells_moved``, ``cells_resized`` and
       ``cells_removed`` at most 0
     - no cell changes
   * - goal
     - ``nets_rerouted`` at most a bound set for the fix (36 for revision 3,
       the nets whose pins its stage changed plus ten)
     - the changed nets and a few wires that the router may move beside
       them
   * - goal
     - ``setup_slack_ns`` and ``hold_slack_ns`` at least bounds set for the
       fix (revision 3: 0.155 ns, within 3 ps of release 2.0's +0.158 ns,
       and 0.050 ns)
     - setup as before, and hold at the stage's own target
   * - fault
     - the revision still reads its start, and each behaviour that the fix
       changes still as before (for revision 3: the revision reads 2, a
       crosstalk veto still sets ``stat_drop``, a late pulse on port 2 no
       longer sets it)
     - the bench at the new revision must fail on each
   * - fault
     - the stage without the spare wiring
     - equivalence must fail on it
   * - rebuilt
     - the committed spare-cell list of the revision
     - the committed list equals the built one

The project's own checks add two comparisons with the base layout. The
held-wire check (``scripts/compare_wires.py``) requires every clock net,
every net of the receive bands and every net of the DAQ output flops to keep
the base layout's pins and wires, apart from the nets whose pins the change
itself altered. The table comparison (``scripts/compare_tables.py``)
compares the per-port, output and clock tree tables at slow, typical and
fast, nine in all, line by line with the base layout's, and fails on any
difference or a missing table. Each check is also run on a bad input and
must fail on it. In commit cdfc7e3 ``make signoff`` runs revision 3's
stage, its sign-off run, its views and these checks after release 2.0's own,
and fails if any of them fails. A fix of release 4.2 is set up the same way.

Three rules apply to every metal fix:

- A fix in a receive clock domain takes the spares of its own port's
  receive groups, and a fix in the core takes core groups (Spare-cell map).
  A core spare moved onto a receive tree by metal would stay in the core
  part of its scan chain past the lockup latch, and in shift its clock would
  come from another branch than its neighbors' with no lockup latch between
  them (EVB design review, Release 2.0, M7). Releases up to 4.0 have spare
  flops on ``clk_core`` only, so their metal fixes are limited to the
  ``clk_core`` domain.
- A functional fix re-ties the revision in the same change, to a number that
  no release has used, which is 4 or above. Otherwise the chip still reads
  its old revision, the bench, the equivalence proof and the RTL check all
  pass, and software cannot tell the fixed chip from the one before (EVB
  design review, Release 2.0, M4). Such a fix carries the new revision as a
  patch in its series and a planted fault in which the revision still reads
  its start, as revision 3 does.
- A later revision starts from the last revision's final database, so that
  its spares and wires stay, and is judged against that layout.

Each functional metal revision is listed in these notes with its change.
Release 4.2 has none. The only metal revision so far is revision 3 of
release 2.0 (Revision 3 (release 2.1)).

Hand-off views
--------------

``make signoff`` builds the hand-off views once for each grade, into
``build/flow/views`` at 10 ns and ``build/flow/views_111`` at 9.0 ns, with
``VIEWS``, ``VIEW_WORK``, ``SIGNOFF_OUT`` and the grade's core period
``VIEW_PERIOD_NS`` set, and ``make views`` builds them into
``build/flow/views`` after a sign-off run. The views take the signed-off
database and sign-off's own extraction, so ``make signoff`` makes them
between the sign-off command and the project's own checks. It then reads
every view back beside the source that it came from and writes the result
to ``readback.txt`` in the same folder. Any disagreement fails the target.
None of the views is committed.

In run 033 the two folders hold the same GDS, abstract, netlists, timing
models, constraint files and spare list, byte for byte. Only the SPEF files
differ, in their date line. The constraint files are the project's, which
read the core period from the environment variable ``CORE_PERIOD_NS`` (10.0
or 9.0), so a parent that reads them sets it for the grade.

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
   * - spare-cell list
     - ``evb_chip_spares.txt``
     - the list that ``scripts/spare_list.py`` writes from the final DEF
       after the last stage, copied
     - not read back, but the project's own checks run the same script on
       the same DEF with the distance bound and against the placed DEF

The read-back of run 033 passes for every view at both grades, and its last
line reads ``READBACK PASS: every view agrees with its source``. The figures
that an integrator may want to check a delivery against are:

.. list-table:: Views of release 4.2 (run 033)
   :header-rows: 1

   * - item
     - value
   * - GDS sha256
     - aaa68cb13001ab60d6e4be807f4edfaa4b8688e7888c01b3ae754594132a5588
   * - abstract
     - 2,401 x 3,059 um, 64 pins, 84 pin shapes, one on each bond pad
       (north 12, west 28, south 18, east 26)
   * - netlist
     - 38,917 instances without physical cells, 136,080 signal connections
   * - netlist for simulation
     - 38,880 instances (the 37 antenna diodes left out)
   * - SPEF
     - 38,555 nets, 358.579, 320.160 and 281.741 pF of wire at slow,
       typical and fast
   * - timing models
     - 114 arcs at each corner, 40 rx setup, 40 rx hold, 17 tx setup and 17
       tx hold
   * - constraint clocks, func
     - ``clk_core`` and ``tx_clk`` 10.000 ns (9.000 ns in ``views_111``),
       ``rx_clk0`` to ``rx_clk3`` 20.000 ns
   * - constraint clocks, shift
     - ``clk_core`` and ``tx_clk`` 40.000 ns

The kit has one set of extraction rules, so sign-off extracts once and
scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one.
The three SPEF files are those scaled files.

The timing models cannot match sign-off exactly. The read-back therefore
allows a model to be pessimistic, within a bound for each pin class, and
never optimistic, arc by arc at every corner.

.. list-table:: Timing model against sign-off, slack difference (run 033)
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
     - 392.3 to 416.5 ps pessimistic
     - 241.7 to 256.1 ps pessimistic
     - 155.7 to 166.0 ps pessimistic
   * - ``rx_data``, ``rx_frame``, each capture edge
     - 10 ps
     - none allowed
     - 0.6 to 1.0 ps pessimistic
     - 0.8 to 1.3 ps pessimistic
     - 0.9 to 1.5 ps pessimistic

The output arcs of a model start at the ``clk_core`` pin, so a parent puts
the 5% derate on the whole arc and cannot credit the clock path that the
output flops and ``tx_clk`` share. With the ``sg13g2_buf_2`` at the
``clk_core`` pin, that shared path also holds the board driver's own delay
(0.57 ns at slow on release 1.1, run 014). A parent that times with the slow
model therefore sees a setup slack of -0.235 ns on the DAQ outputs, where
sign-off found +0.158 ns, and the outputs change -0.520 to +1.435 ns about
``tx_clk``'s falling edge instead of -0.121 to +1.042 ns. That setup miss is
pessimism of the model and not a fault of the chip. The figures in DAQ link
above are sign-off's.

The router's timer, which writes the models, gives the RC-loaded nets inside
the receive balancing stages a different slew from sign-off's timer. A raw
model therefore reads the input window optimistic by an amount that differs
from arc to arc, on release 4.2 up to 15.3 ps at slow, 12.0 ps at typical
and 6.6 ps at fast. ``make views`` times each rx setup and hold arc (one port
and one edge of its clock) against sign-off's slack on the same layout and
corner. It raises that arc's constraint tables by the optimism plus half a
picosecond, rounded up to whole picoseconds, and lists the padding at the
head of the model. The padding is measured at every build, so it follows the
layout.

.. list-table:: Padding of the rx arcs, ps (run 033)
   :header-rows: 1

   * - arcs
     - slow
     - typical
     - fast
   * - hold
     - 14
     - 5 to 13
     - 6
   * - setup
     - 3 to 16
     - 3 to 7
     - 4 to 8

The read-back allows no optimism on any arc, so a parent that times the
board links with the models sees at most 1.5 ps less slack than sign-off
found. Sign-off gives one slack per endpoint, so the two data edges of an
arc are padded alike, and the padding is measured at the buf_2 board edge
only.

The flow writes the GDS library and structure date records as zeros, so two
builds of one layout give the same file byte for byte. A rebuild with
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
- Board edges other than the buf_2 edge, in the rx arcs' padding.

Release history
---------------

A release is named by its commit and its release run, and the repository
holds no release tags. The die (run 002), pad ring, pad order, bond pads and
supply pads have not changed since run 007, before release 1.0, so the pad
list under Pads holds for every release, and the nine SRAMs have stood at
the same places since release 1.1. The table gives what changed at the pins
or in the views. The GDS, netlists, timing models and SPEF of every release
that was placed and routed again (1.0, 1.1, 2.0, 3.0, 4.0, 4.1 and 4.2)
differ from those of the release before throughout. Release 2.0 was the second base
layout. Release 1.1 moved the capture branches on release 1.0's floorplan.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - commit
     - release run
     - revision
     - change at the pins or in the views
   * - 4.2
     - 6c573e4
     - 033
     - 3
     - none at the pins. The core ring's outer line 1 um further out,
       clock trees and wires built again on release 4.1's placement
   * - 4.1
     - 22f6b51
     - 029
     - 3
     - none at the pins. New base layout, longest scan chain three flops longer,
       receive spare groups in the spare list
   * - 4.0
     - 631163c
     - 026
     - 3
     - none at the pins. New base layout, less core power, ``scan_out``
       pads hold still in normal operation
   * - 3.0
     - 25b058d
     - 023
     - 3
     - revision 3's rules in the sources. New base layout signed off at
       100 and 111 MHz, views for each grade
   * - 2.1 (revision 3)
     - cdfc7e3
     - 021
     - 3
     - ``stat_drop`` set only by records lost to a full queue or arriving
       late, by the metal and via layers of release 2.0's layout
   * - 2.0
     - 90b1281
     - 019
     - 2
     - revision 1's rules. New base layout with spare cells and revision
       ties, spare list among the views
   * - 1.2 (revision 1)
     - 69bfd62
     - 017
     - 1
     - a link time-out sets ``stat_error``, design revision in status word
       0, by an ECO of six cells on release 1.1's layout
   * - 1.1
     - 714177f
     - 014
     - 0
     - new capture branches, rx arcs of the timing models padded to
       sign-off, GDS written without dates
   * - 1.0
     - b8484e8
     - 012
     - 0
     - first release

Status word 0 carries the design revision in bits 15:10. DAQ software
should handle the time-out flag for any revision of 1 or more and the
revision 3 drop rule for any revision of 3 or more, and never test for one
revision alone (EVB interface, Status pins).

Release 4.2
~~~~~~~~~~~

Release 4.2 is release 4.1 with the core ring's two lines 5 um apart in
place of 4 um. Nothing changes at the pins, in the netlist or in the
placement, so the pad list, scan chains, spare map and revision ties are
release 4.1's. Release 4.1's ring breaks the kit's recommended rule TM2.bR
(5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
50.0 um) along the north and south sides, at (1200.72, 365.78) and
(1200.72, 2696.02), where its two 10 um lines run 1,668 um side by side
4 um apart. Sign-off's DRC, which leaves the kit's recommended rules out,
passed it. Release 4.2's outer VDD line stands 1 um further out, and the
project's own check of the rule finds no miss on its GDS (run 033; EVB
specification, Power grid and IR drop). Whoever holds release 4.1's GDS
should take release 4.2's.

The clock trees, the last stage's repairs and the wires were built again,
so the GDS, netlists, timing models and SPEF differ from release 4.1's.
The figures at the pins moved by a few picoseconds: the spread by at most
2 ps, the DAQ window by 1 ps, the ``clk_core`` insertion from 2.979 to
2.975 ns, and the worst hold end from +0.113 to +0.105 ns (Figures by
release).

Release 4.1
~~~~~~~~~~~

Release 4.1 is a new base layout with release 4.0's function, pins and
targets, and status word 0 still reads revision 3. Nothing changes at the
pins. The die, pad ring, pad order, bond pads and supply pads, the
constraints at both grades and the timing budgets at the pins are release
4.0's, so the limits of the per-port, output and clock tables still hold.
The tables themselves were measured again in run 029. Inside the chip, each port's receive front end stands in a
strip placed from its pads and fixed before global placement, with its tree
cells, layers and mean arrival held, so the per-port spread and sign-off's
``clocks`` margin move by less than 10 ps between netlists (run 028). The
merger's copy of a queue head loads only when the queue has loaded a new
head (the queue's ``head_fresh``), so an idle port's copy, key and low half
hold still and the idle core falls by about a quarter. Release 3.0's
merger, queue and window are proven equal to the new ones at their outputs
in every cycle by unbounded formal proofs, in CI
(``scripts/prove_gates.py``, ``tests/formal``). Every receive clock domain
has spare groups of its own (EVB specification, Spare cells).

The scan chains grow by the receive spare flops, which sit in each port's
receive part ahead of its lockup latch. With five receive groups the chains
hold 1,626, 1,624, 1,624 and 1,624 flops (release 4.0, run 026: 1,623,
1,622, 1,623 and 1,622), so a tester's pattern grows by three shift cycles. A layout that
needs more receive groups adds two flops a group to its port's chain. Each
chain still ends on the same ``clk_core`` spare flop.

On the trial layout of run 027 the idle core took 10.969 mW at 100 MHz and
11.777 mW at 111 MHz, with the merger at 1.205 and 1.337 mW (EVB
specification, Power, Measurements and bounds). Run 029 measured them again
on release 4.1's layout (11.087 and 11.894 mW, merger 1.222 and 1.356 mW).

Release 4.0
~~~~~~~~~~~

Release 4.0 takes core power out of release 3.0 with the same function,
pins and targets. Clock gates sit on the merger's, window's and queues'
registers that loaded their own value in most cycles, each scan chain ends
on a spare flop, and the last layout stage downsizes cells on paths with
slack to spare. On the workload at typical the core took 14.775 mW at
100 MHz and 15.394 mW at 111 MHz, against release 3.0's 18.19 and 18.94 mW,
18.8% and 18.7% less (run 026; EVB specification, Power). One layout is
signed off at both grades.

The idle figure fell less than the workload's. Its idle core fell by only
1.1 to 1.2 mW, and its merger took more than
release 3.0's (4.46 against 3.48 mW at 100 MHz, run 026 against run 024).
While a queue shows no head, the merger's gate on its copy opens in every
cycle, since it opens whenever the head is popped or not valid, and so do
the gates behind it. Between markers every queue is empty, so in the idle
case those registers load every cycle and the gates and their flags come on
top. Release 4.1 takes that enable from the queue's own head load.

Release 3.0's power splits (run 024) and release 4.0's (run 026) are in
``doc/tables`` (``power_3.0_*.txt`` and ``power_4.0_*.txt``), with the total,
the pads and the core of every case. The largest figure of release 4.0, at
the fast corner and 111 MHz, was 19.2 mW of core, 14.5 mA at 1.32 V, and
66.7 mW of pads, 18.5 mA at 3.6 V (release 3.0, run 024: 23.5 mW and
17.8 mA of core).

Release 3.0
~~~~~~~~~~~

Release 3.0 is a new base layout whose sources hold revision 3, merged
exactly as released in release 2.1 (commit d2615e0), and status word 0 reads
3. A link time-out sets ``stat_error``, and ``stat_drop`` is set only by
records lost to a full queue or arriving late. The same layout is signed off
at two grades, with ``clk_core`` and ``tx_clk`` at 10 ns (100 MHz), where the
DAQ link carries exactly the boards' full rate, and at 9.0 ns (111 MHz),
where one output slot in ten is free and a backlog in the queues drains. The
layout is closed at 9.0 ns with no RTL change and no multicycle path. The
boards, their links, scan shift and every pin are unchanged. The grade is a
matter of the clock that the board supplies and of three registers that the
host writes at start-up (Start-up settings by grade).

Each grade has its own sign-off configuration and limits
(``signoff/evb.toml`` against ``signoff/evb.limits.toml``, and
``signoff/evb_111.toml`` against ``signoff/evb_111.limits.toml``). The
constraints read the core period from ``CORE_PERIOD_NS``, which each
configuration's modes set, every ``set_max_delay`` of both modes is one core
period, and scan shift stays at 40 ns. The 111 MHz bench runs the locked testbench on a second case set
(``tests/cases/grade_111``) that the same generator writes at a 9.0 ns core
period, and CI checks that the generator writes both sets byte for byte. The
integrator takes the views of each grade from its own folder (Hand-off
views). Release 3.0's timing models were made with the grade's core period
set, while release 4.1's are byte for byte the same at both grades (run
029).

The outline, pad ring and pin order, SRAM places, clock structure, spare
groups and revision ties are release 2.0's, with two changes for which run
022 gives the reasons. The spare groups were held at release 2.0's places
while the new netlist was placed, and the receive trees of ports 0 and 3
lost a trunk buffer, which raised sign-off's ``clocks`` margin on port 3
from 27 ps to 105 ps. The spare cells stand in release 2.0's 31 groups at
release 2.0's places, plus one group beside the map unit, 32 in all with
every spare free. Revision 3's metal-only stage and its configuration are
not part of release 3.0, since its function is in the sources. A metal
revision of release 3.0 starts from release 3.0's final database, with that
stage taken from commit cdfc7e3 (Metal-only changes).

Revision 3 (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 is revision 3 of the chip, the first metal revision of release
2.0, built from commit cdfc7e3 (run 021). The files and build folders named
here are those of that commit. Only the metal and via layers of release
2.0's final layout change, so the die, pad ring, pad order, bond pads, power
grid, placement and clock tree are release 2.0's. The per-port and output
tables, power and IR drop are release 2.0's as well. ``make signoff`` builds
it after release 2.0 and writes its views to ``build/rev3/flow/views``, with
the spare-cell list that marks the spares now in use. Its GDS has sha256
f10e4c8c...370d7ade.

From revision 3, ``stat_drop`` is set only by records lost for lack of room
or time, which means a record dropped for a full queue (status word 9 + 8N)
or a late pulse (status word 13 + 8N) on any port N. Every other drop is
still counted in its own status word but no longer sets the flag. The
windows, the outcome of a ``FLAG_CLEAR`` that meets a loss and what DAQ
software must change are given in the EVB interface (Drop flag).

The RTL change stands in two patches in ``eco/``, which make applies with
the model, case and bench patches in the order of ``eco/series`` to a copy
of the sources in ``build/rev3/src``, while the sources in ``rtl/`` stay
release 2.0's. The layout change is the metal-only stage
(``flow/eco_revision.tcl``) with the logic of ``flow/eco_drop_rule.tcl``,
both set up in ``eco/rev3.mk``. The RTL change sets the drop words of the
status block to the full-queue and late words of each port and the design
revision to 3. The stage finds the flag register
``u_core.u_status.stat_drop$_DFF_PN0_`` from the net of its output, cuts its
D pin, leaves the old next-state net on the old gates, and builds the new
next state from ten gates of spare group 11, 136.7 um from the register.
Only ``count_inc[9]``, whose register stands 1.1 mm away, is taken from a
buffer's copy. The stage also re-ties the revision from 2 to 3. The gate equations
are in the EVB specification (Revision 3). All count requests below are
``u_core.u_status.count_inc[...]``, the registered requests of the status
words, and the new nets are named ``u_core.u_status.drop_rule_*``.

.. list-table:: Spares used by revision 3
   :header-rows: 1

   * - cell
     - type
     - function
   * - ``u_spare_11_nor2_0``
     - ``sg13g2_nor2_1``
     - NOR2 of ``count_inc[9]`` (from its buffered copy ``net2236``, the
       output of ``rebuffer2236``) and ``count_inc[13]``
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

The other 517 spares are free, and with them the 124 tie cells. They stand
in the 30 complete groups and in group 11. Group 11
keeps its XOR, multiplexer, buffer, hold delay cell, antenna diode, both
scan flops and its four tie cells, but no NOR2, NAND2, AND2, OR2, A21OI,
A22OI or inverter, so a later change in the status block takes the next
complete group. With group 11 incomplete, 95% of the ``clk_core`` registers
lie within 202.8 um of a complete group instead of 183.9 um, and the
farthest is still 323.8 um from one (``doc/tables/spare_cells_rev3.txt``).
The eight gates of release 2.0's rule stay in place and still switch, but
nothing reads their output. ``_40743_`` (``sg13g2_nand4_1``) drives the old
next state ``_20710_``, which has no load since the D pin was moved. Its
inputs come from ``_40740_`` (``sg13g2_and4_1``, net ``_20707_``),
``_40741_`` (``sg13g2_nor4_1``, ``_20708_``) and ``_40742_``
(``sg13g2_a21oi_1``, ``_20709_``), and ``_40736_`` to ``_40739_``
(``sg13g2_nor4_1``, ``_20703_`` to ``_20706_``) feed ``_40740_``.

Revision 3 passed sign-off with 33 checks and its views were read back (run
021). Equivalence proved the layout against the patched RTL, and failed on
the stage without the spare wiring. The bench passed 19 of 19 runs at the
new revision and failed on each of the three planted RTL faults. ``frozen``
found no change of base layers, ports, placement, clock tree, pins, pin
order or outline against release 2.0's final DEF. Func setup and hold read
+0.158 and +0.091 ns, as on release 2.0, no cell was added,
moved, resized or removed, and 26 nets were rerouted against a bound of 36.
The new paths into the flag keep at least 7.09 ns of setup at slow and
0.366 ns of hold at fast (the stage's estimate before routing was
0.386 ns), so no delay cell was wired, and no changed net broke the antenna
rule. The committed spare list equals the built one.

The project's own checks passed 22 of 23. The held-wire check kept 1,496
clock, 7,967 receive-band and 104 DAQ output nets unchanged, and eight of
the nine tables equal release 2.0's. The ninth, the clock tree table at
slow, reads 2.515 ns for 2.514 ns at the earliest queue SRAM clock pin of
``clk_core`` (queue 2, upper RAM). The arrival moves from 2.51448 to
2.51453 ns, a shift of 0.05 ps on a value that lay 0.02 ps under the
rounding point, because the new routes of ``count_inc[25]`` and
``count_inc[29]`` to group 11 replace old wires beside three clock-tree nets
of that pin's path. Joining their guides with the gcells of their old wires
did not keep the router on them (run 020).
The skew, insertion and limit columns are unchanged, and the line stands in
that commit's ``signoff/pending``. Besides the changed nets the router moved
the wires of ``u_core.u_merger.port_active[0]``, whose pins stay as they
were and whose timing sign-off's slack check covers (EVB design review,
Release 2.1 (revision 3)). It is not a clock, receive-band or DAQ output
net, so the held-wire check does not hold it. The trials and the checks are
in the run records of runs 019 to 021. The stage wrote the slack of every
new path into the flag on its own extraction (``reports/eco_paths.txt``),
and the shift mode gave the same hold and 30 ns more setup.

.. list-table:: Revision 3's new paths into the flag's D pin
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

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new base layout with exactly the function of release 1.2,
built from sources that hold revision 1, and status word 0 reads revision 2.
The layout adds the spare cells and a revision that a change of metal and
vias alone can set, so that later fixes can be made as metal revisions,
which read 3 and on (EVB interface, Status pins). Nothing changes at the
pins physically. The floorplan, pad ring and power grid are built by release
1.1's scripts with release 1.1's settings. DAQ software that tests for
revision 1 alone must test for a revision of 1 or more. The views are built
into ``build/flow/views``. Release 2.0's and revision 3's spare lists are in
commit cdfc7e3. Run 019 compares each line of release 2.0's tables with
release 1.1's (``runs/019-tables-against-1.1.txt``).

In run 019 a trial of the metal-only stage, which then only re-tied bit 0
(revision 2 to 3), passed sign-off with 32 checks. ``frozen`` found no
change of base layers, ports, placement, clock tree, pins, pin order or
outline, no cell was added, moved, resized or removed, one net was rerouted
against the trial's bound of 10, and the
planted fault failed the bench ("status word 0 08f0 gives design revision
2, expected 3"). The held-wire check kept the same 1,496 clock, 7,967
receive-band and 104 DAQ output nets, and all nine tables were equal line
for line.

Release 1.2
~~~~~~~~~~~

Release 1.2 is revision 1 of the chip, made as an ECO of six cells on
release 1.1's layout. The integrator takes its views from
``build/rev1/flow/views`` in a checkout of its release commit 69bfd62, by
``make signoff``, or after a revision 1 sign-off run by ``make rev1-gds``
and ``make FLOW_DIR=build/rev1/flow views``.

The pad ring, pad order, bond pads, die, abstract and supply pads are
release 1.1's, and sign-off's ``frozen`` check found no change of ports,
pins, pin order, outline or placement. The per-port input tables, the DAQ output tables and
the clock trees are equal to release 1.1's line for line (run 017), but for
one more flop on ``clk_core`` and 1 ps on its earliest SRAM clock pin. Power
and IR drop are release 1.1's. The GDS (sha256 ab30596b...5c8f5), the
netlists, the timing models and the SPEF differ by the six cells and the 28
nets that were routed again. The read-back of its views passes for every
view, but their timing-model padding was not tabled against sign-off.

The behaviour at the pins changes in two places, both in the EVB interface:

- ``stat_error`` is also set when a port in the merge times out, in the
  cycle in which its ``stat_link`` falls (Link time-out flag (revision 1)). An enabled
  port with no board sets it ``LINK_TIMEOUT`` cycles after ``rst_n``, so the
  DAQ software should disable unused ports before it clears the flags.
- Bits 15:10 of status word 0 carry the design revision: 0 in releases 1.0
  and 1.1, 1 in release 1.2. Software that compared the whole word must mask
  those bits.

The boards' marker interval is stated against the time-out window: at most
``LINK_TIMEOUT`` + 1 core cycles between markers, measured on ``clk_core``
(EVB interface, Records).

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.0 missed the specification's 0.6 ns per-port spread at slow on
ports 0 and 2 (0.609 and 0.612 ns, run 012), and its timing models were not
padded. Release 1.1 moved the capture branches, padded the rx arcs of the
models to sign-off and wrote the GDS without dates. On release 1.0's layout
a raw model read the input window optimistic by up to 24.5 ps at slow,
15.3 ps at typical and 6.7 ps at fast (run 012). On release 1.1 (run 014) the padding
came to 16 to 25 ps on hold and 3 to 16 ps on setup at slow, 7 to 16 and 3
to 7 ps at typical, and 7 to 8 and 4 to 7 ps at fast. The tx arcs read 365
to 390, 226 to 241 and 146 to 157 ps pessimistic at slow, typical and fast,
and the rx arcs 0.5 to 1.5, 0.5 to 1.4 and 0.5 to 1.5 ps. A parent timing with the slow model saw
-0.243 ns of setup on the DAQ outputs where sign-off found +0.152 ns, and
outputs changing -0.516 to +1.443 ns about ``tx_clk``'s falling edge
instead of -0.112 to +1.048 ns. The SPEF files held 333.125, 297.433 and
261.741 pF of wire. The input window was met with at least 2.19 ns of setup
slack and 1.98 ns of hold slack at slow. Its DAQ outputs changed -0.119 to
+1.045, -0.054 to +0.831 and -0.039 to +0.667 ns about ``tx_clk``'s falling
edge at slow, typical and fast, ``tx_clk`` was high for 4.178, 4.330 and
4.433 ns of its 10 ns (low 5.822, 5.670 and 5.567 ns), and the DAQ's
margins were 4.777 / 4.059, 4.839 / 4.277 and 4.900 / 4.394 ns. The
read-back of release 1.1's views passed for every view.

A second build of release 1.1 from a fresh clone (run 015) gave the same GDS
byte for byte (sha256 7b85816f...442d0). The release 1.0 file
(92948acf...de232) still holds the time at which it was written, so every
rebuild of b8484e8 gives another checksum. Two builds from run 012's final
DEF in two folders gave the same file, 16055a9e...4cbef, which is the
release 1.0 GDS exactly with its 439 date records zeroed, and KLayout's
``strmcmp`` and an XOR of the two find no difference. To check the release
1.0 file against a rebuild, compare the two with ``strmcmp`` or an XOR, or
zero the date fields of every BGNLIB and BGNSTR record and compare the
checksums.

Figures by release
~~~~~~~~~~~~~~~~~~

Each release run gave these figures at slow unless named, at 100 MHz where
the grade matters. Release 1.2 kept release 1.1's, and release 2.1 release
2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - 4.2 (run 033)
     - 4.1 (run 029)
     - 4.0 (run 026)
     - 3.0 (run 023)
     - 2.0 (run 019)
     - 1.1 (run 014)
   * - per-port input spread, ports 0 to 3, ns
     - 0.569 / 0.570 / 0.574 / 0.570
     - 0.569 / 0.572 / 0.575 / 0.571
     - 0.570 / 0.557 / 0.576 / 0.569
     - 0.579 / 0.575 / 0.579 / 0.569
     - 0.572 / 0.575 / 0.579 / 0.573
     - 0.581 / 0.570 / 0.585 / 0.571
   * - per-port input spread, typical / fast, worst port, ns
     - 0.457 / 0.277
     - 0.458 / 0.277
     - 0.438 / 0.265
     - 0.451 / 0.273 (port 0)
     - 0.450 / 0.273
     - 0.439 / 0.264
   * - worst-port spread at the sharper and slower ends of the board-edge
       range, slow / typical / fast, ns
     - not measured
     - 0.804 / 0.562 / 0.357 and 1.034 / 0.493 / 0.312 (run 030)
     - not measured
     - 0.791 / 0.556 / 0.353 and 1.070 / 0.519 / 0.330 (run 022)
     - not measured
     - 0.776 / 0.544 / 0.344 and 1.091 / 0.525 / 0.332 (run 013)
   * - DAQ outputs against tx_clk's falling edge, slow / fast, ns
     - -0.121 to +1.042 / -0.040 to +0.662
     - -0.120 to +1.043 / -0.040 to +0.662
     - -0.123 to +1.034 / -0.037 to +0.663
     - -0.133 to +1.053 / -0.042 to +0.667
     - -0.137 to +1.042 / -0.043 to +0.666
     - -0.119 to +1.045 / -0.039 to +0.667
   * - tx_clk high, DAQ margins before / after, 100 MHz, ns
     - 4.222, 4.736 / 4.101
     - 4.222, 4.735 / 4.102
     - 4.213 (output table of run 026, commit 293b0c3), 4.753 / 4.090
     - 4.181, 4.766 / 4.048
     - 4.176, 4.782 / 4.040
     - 4.178, 4.777 / 4.059
   * - tx_clk high, DAQ margins before / after, 111 MHz, ns
     - 3.722, 4.236 / 3.601
     - 3.722, 4.235 / 3.602
     - 3.713, 4.253 / 3.590
     - 3.681, 4.266 / 3.548
     - no grade
     - no grade
   * - clk_core skew / latest insertion, ns
     - 0.307 / 2.975
     - 0.311 / 2.979
     - 0.314 / 2.912
     - 0.284 / 2.755
     - 0.323 / 2.740
     - 0.288 / 2.679
   * - rx_clk skew / latest insertion, worst port, ns
     - 0.221 / 2.510 (port 2)
     - 0.231 / 2.520 (port 2)
     - 0.313 / 2.667 (port 0)
     - 0.273 (port 1) / 2.616 (port 3)
     - 0.391 / 2.707 (port 0)
     - 0.331 / 2.672
   * - power on the workload, typical, of which pads, mW
     - 67.7, 53.1
     - 67.7, 53.1
     - 67.9, 53.1
     - 71.4, 53.2 (run 024)
     - 74.4, 56.1
     - 73.0, 55.2
   * - power on the workload, typical, 111 MHz, mW
     - 70.4
     - 70.4
     - 71.0
     - 74.6
     - no grade
     - no grade
   * - static IR drop, VDD / VSS
     - 0.086% / 0.084%
     - 0.085% / 0.084%
     - 0.092% / 0.123%
     - 0.102% / 0.110%
     - 0.111% / 0.103%
     - 0.104% / 0.126% (1.25 / 1.52 mV)
   * - static IR drop, VDD / VSS, 111 MHz
     - 0.092% / 0.088%
     - 0.091% / 0.089%
     - 0.099% / 0.135%
     - 0.108% / 0.116%
     - no grade
     - no grade
   * - GDS sha256
     - aaa68cb1...32a5588
     - 1c0f740e...2f41b7a
     - 04befddc...fffdf4
     - 853b0565...f839ce6
     - 3427ffa7...12bffae
     - 7b85816f...442d0

Release 2.0's ``clk_core`` tree held 5,790 flops, 62 of them spares (run
019). The
board-edge range was measured on the layouts of releases 1.1 (run 013),
3.0 (run 022) and 4.1 (run 030), and not on release 4.2. Release 3.0's
ends came within 25 ps of release 1.1's, and release 4.1's within 36 ps of
release 3.0's.

Building an earlier release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

HEAD builds release 4.2. Release 4.1 builds from commit 22f6b51, release
4.0 from commit 631163c, release 3.0
from commit 25b058d, and every earlier release from its own commit in the
table above, in a clone beside this checkout so that sign-off finds the
locked limits. For example, this builds release 3.0 as run 023 did:

.. code-block:: sh

   git clone . ../evb-3.0
   cd ../evb-3.0
   git checkout 25b058d
   make signoff

Commit cdfc7e3 builds release 2.0 and its revision 3 (release 2.1) as run
021 did, and commit 69bfd62 builds release 1.1 and its revision 1 (release
1.2) as run 017 did. No release before 3.0 passes today's ``lock`` item,
since the locked limits (a second limits file, for the 111 MHz grade) and
the locked testbench and cases (revision 3's) moved after it was released.
Its other checks are unaffected. The lock has not changed since release 3.0.

Releases before 3.0 write their views to ``build/flow/views`` alone. Release
1.2's views come from the revision 1 database into
``build/rev1/flow/views``, and release 2.1's into ``build/rev3/flow/views``.
