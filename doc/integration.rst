EVB integration notes
=====================

The EVB is one flat chip on IHP SG13G2 with its own pad ring. It takes four
front-end boards on 4-bit DDR links with forwarded clocks and sends one
time-ordered stream to the DAQ on a 16-bit SDR link with a forwarded clock.
These notes are for whoever places it on a board and connects the boards and
the DAQ. Every pin, record and register is given in the EVB interface, and
the budgets behind the figures here are in the EVB specification. The chip
is routed and signed off (run 007), and the timing figures at the pins below
are from that layout with sign-off's parasitics.

Supplies and pads
-----------------

The die is 2,401 x 3,059 um (run 002). Every pad cell carries a 70 x 70 um
bond pad on its outside. The core supply is 1.2 V nominal and the pad ring
3.3 V. Timing is checked at corners that cover 1.08 to 1.32 V on the core
and 3.0 to 3.6 V on the ring.

.. list-table::
   :header-rows: 1

   * - side
     - signal pins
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

The core grid assumes every supply pad bonded, six Vdd and six Vss pads
sharing the load, and the east side's two pad-ring pairs feed its 18
outputs, which switch 16 mA each into 10 pF. The pin order along each side is
in the EVB interface, Pins. On the sustained workload the chip takes 77.8 mW
at the typical corner, 59.6 mW of it in the pads, and the static drop in the
core is 1.34 mV on VDD and 1.50 mV on VSS (0.112% and 0.125%, run 007).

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
     - 100 MHz, at most 25 MHz for scan shift
     - a 50% duty cycle at the pin, because ``tx_clk``'s duty cycle follows
       it one for one
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 50 MHz, data on both edges
     - one clock per board from its own oscillator, data and frame valid
       from 3.0 ns before to 3.0 ns after every edge, edges of 0.12 to 0.24
       ns (10 to 90%) at the pin
   * - ``tx_clk``
     - out
     - 100 MHz whenever ``clk_core`` runs
     - ``clk_core`` inverted, forwarded with the data

The receive clocks are asynchronous to ``clk_core`` and to each other. The
input spread is at most 0.540 ns at slow and 0.204 ns at fast on the
signed-off layout (run 007), against 0.6 ns. It holds only for the board edge
rates above, because sign-off gives the port nets only their pins'
capacitance, and a board with slower edges needs a balancing stage set for
its own edge rate (EVB specification, Input timing budget). The output link carries exactly four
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

While idle, every board must send a time marker at least once every
``LINK_TIMEOUT`` core cycles, or its port times out and leaves the merge.

The host must apply ``rst_n`` again when the boards restart their time base,
and after all links have been down for more than 2^31 ticks (about 21 s).
The time reference survives a time-out of every link, so without that reset
pulses from restarted boards are dropped as late, and after 2^31 ticks the
timestamp compare can no longer tell earlier from later (EVB interface,
Merge rules). A single port can be reset alone through ``PORT_RESET`` (EVB
interface, Resets), which keeps every counter.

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
lines comes out of the DAQ's margin. On the signed-off layout (run 007) the
outputs change as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - change after ``tx_clk``'s falling edge
     - -0.142 to +1.042 ns
     - -0.046 to +0.667 ns
   * - ``tx_clk`` high / low at the pin
     - 4.862 / 5.138 ns
     - 4.695 / 5.305 ns
   * - DAQ margin before / after its capture edge
     - 4.096 / 4.720 ns
     - 4.638 / 4.649 ns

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

``make views`` builds the hand-off views from the final layout into
``build/flow/views``. They were built by ``make signoff`` in run 007, whose
layout passed sign-off. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - GDS, with seal ring and metal fill
     - ``evb_chip.gds``
   * - LEF abstract
     - ``evb_chip.lef``
   * - Liberty, one for each corner
     - ``evb_chip_slow.lib``, ``evb_chip_typ.lib``, ``evb_chip_fast.lib``
   * - netlist
     - ``evb_chip.v``
   * - SPEF, one for each corner
     - ``evb_chip_slow.spef``, ``evb_chip_typ.spef``, ``evb_chip_fast.spef``
   * - SDC, one for each mode
     - ``evb_chip_func.sdc``, ``evb_chip_shift.sdc``

The kit has one set of extraction rules, so the three SPEF files hold the
same nominal extraction. Sign-off scales its capacitance by 1.12 and 0.88
for the slow and fast corners itself.

The fast corner is ``fast_1p32V_m40C``, but the kit gives the SRAMs a fast
view only at -55 C, so the SRAM timing of the fast corner comes from that
view (EVB specification, Clocks and modes).
