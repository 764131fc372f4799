EVB design review
=================

The plan was read against the requirements alone, and only faults that could
be shown with a failing case were kept. The readings worked concrete cases
through the plan (area and pin counts, timing budgets across boundaries and
corners, clock and power plans, and the design's own hazards). R19 to R24
came from a second reading of the fixed plan. Nothing was run for either
reading, so every failing case below was worked by hand.

The last column names what covers each finding now. Bench runs are named by
their plusarg and the case inside them, the protocol models by their names
in Protocol models, and layout runs by their record in ``runs/``. All twelve
bench runs pass on the RTL in the release 1.1 run (run 014), and the workload
run gives 4.0 cycles per record. The bench reaches 100% of lines and
branches, and the mutant runs pass their bars, with 29 of 30 mutants caught
overall and 20 of 20 in control logic (run 014). Every finding that rests on
a bench run rests on those figures as well. Every covering check has now
run, so no row is marked planned.

The fixes of R1 to R4, R17 and R18 are in the plan. The fixes of R5 to R16
and R19 to R24 were settled in the EVB interface before the RTL was written,
and a row says so where the RTL needed nothing beyond that.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 33

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The input pad passes a rising edge in 0.13 ns and a falling one in 0.68
       ns at slow (0.05 and 0.30 ns at fast). One data bit then spreads 0.55
       ns by itself, and the falling-edge capture flops see their clock 0.55
       ns late, about 1.1 ns per port against 0.6 ns.
     - high
     - An edge-balancing stage after every receive and ``clk_core`` pad, with
       one switching input per gate so that timing sees one arc, a per-corner
       spread budget with the assumed board edge rate (0.59 ns at slow, 0.26
       ns at fast), and a skew table that counts rising and falling data
       apart. Each stage also has its own tie cells, because a tie net shared
       across the chip set the late slew of every stage.
     - Per-port skew table at slow, typical and fast with sign-off's
       parasitics and the bond pad, release run 014 at the buf_2 board edge:
       0.570 to 0.585 ns at slow, 0.439 ns at typical and 0.264 ns at fast,
       every port within 0.6 ns. Run 013 records the capture branches and
       the trim that closed it; release 1.0 (run 012) missed on ports 0 and
       2 by 9 and 12 ps. At the former buf_8 edge run 007 read 0.540 ns at
       slow and 0.204 ns at fast.
   * - R2
     - Every output drives 10 pF, above ``max_capacitance`` of every output
       pad (2.1 pF for the 16 mA pad at slow, 6.5 pF at fast), so the
       capacitance and slew checks fail on all outputs.
     - high
     - Every output uses the 16 mA pad, whose tables reach 15 pF (the 4 mA
       tables stop at exactly 10 pF), and each outside pin is listed under
       ``[[timing.macro_pin]]`` with that reason.
     - Electrical check of runs 005, 006 and 007, no slew, capacitance or
       fanout violation, and 19 of 19 items in run 007 with the outside pins
       held to their tables' range.
   * - R3
     - ``clk_core`` is high for about 5.55 ns inside the chip at slow, and
       ``tx_clk`` rises at the pin on ``clk_core``'s falling edge, so the
       DAQ's hold side shrinks to about 2.7 ns against 3.5 ns.
     - medium
     - The edge-balancing stage on the ``clk_core`` pad as well, and an output
       table that reports ``tx_clk``'s high and low times and the DAQ's margin
       on each side.
     - Output table at slow, typical and fast on the signed-off layout,
       run 014: every output within -0.119 to +1.045 ns of ``tx_clk``'s
       falling edge at slow, ``tx_clk`` high 4.178 ns and low 5.822 ns at
       slow, DAQ margins 4.777 and 4.059 ns at slow and 4.900 and 4.394 ns
       at fast.
       Run 004 first read the window on a built tree. Run 002 timed the
       outputs with ideal clocks, which was not a reading of the window.
   * - R4
     - A core sized from the depth-16 netlist reaches 53 to 54% once
       ``WINDOW_DEPTH`` moves to 20 or 24.
     - low
     - Set ``WINDOW_DEPTH`` first, synthesize again, then derive the core.
     - Run 001 (first synthesis) set the depth to 24, and the core was derived
       from that netlist. Run 002 and the floorplan check in CI give 51.97%,
       within the 52% target. The placed and routed design fills 54% of the
       core with the map halo of run 003, and 54.1% in run 014, which
       routes with no violation.
   * - R5
     - At full rate a record that arrives W/4 slots after entry A decides its
       veto of A, or A's number, in the cycle in which A leaves, so A goes out
       unvetoed, or is both sent and counted, or loses its number. It happens
       at every W that is a multiple of 4.
     - medium
     - A decision aimed at the entry being released is applied to the framer's
       copy, and the specification states which entries a record is compared
       with. Beyond the interface, the framer lets a status record take the
       slot of a release vetoed in its last cycle, so that the link does not
       go idle for it.
     - Window model (no error, pairs exactly ``WINDOW_TIME`` / 4 slots apart
       at ``WINDOW_TIME`` 4 and 8). ``test=window``, a veto and a coincidence
       number aimed at the entry leaving in the gather cycle, at
       ``WINDOW_TIME`` 96 with four saturated ports (24 slots) and at 48 with
       three (12 slots). Passes.
   * - R6
     - A board that restarts behind the others rejoins the merge. Each of its
       heads wins and is dropped as late, and the merge then waits on its
       empty queue while the other queues overflow.
     - high
     - A port whose last head failed the late check does not hold the merge
       while its queue is empty, until it delivers a record at or after the
       reference. Settled in the interface before the RTL.
     - Merge model (a port behind the reference never holds the merge, and
       liveness). ``test=merge``, port 3 times out and returns behind with old
       pulses while the other ports run. ``test=link_stop``, port 2 returns
       from a stopped clock with a pulse held from before. Passes.
   * - R7
     - Lowering ``WINDOW_TIME`` from 64 to 48 under traffic makes an old and a
       new entry fall due in one slot, so one record is lost uncounted, and
       newer records leave ahead of older ones.
     - high
     - A new value takes effect only on an empty window, and the merger holds
       records until then. Settled in the interface before the RTL.
     - Window model (a write waits for an empty window, records leave once and
       in order). ``test=window``, ``WINDOW_TIME`` lowered from 96 to 48 while
       all four ports are saturated. Passes.
   * - R8
     - With a reference that resets to 0 and boards starting at 0x9000_0000,
       every record compares as late. A returning port's late record can also
       pull the reference back, so that a later record passes.
     - high
     - A valid bit cleared by ``rst_n``, a reference that only moves forward,
       and status records flagged as timeless while the bit is clear. Settled
       in the interface before the RTL.
     - Merge model (output timestamps never decrease, the reference is never
       before the last output). ``test=merge`` with the boards starting at
       0x9000_0000, and ``test=random`` starting 4,000 ticks before the wrap
       and crossing it. Every run checks timeless status records. Passes.
   * - R9
     - A port reset discards 200 queued records and the port's counters
       without a count, and a reset bit that holds port 0 in reset can only be
       cleared through port 0.
     - medium
     - A self-clearing reset bit, the flushed records added to a per-port
       flush count, and every counter in the core domain, untouched by port
       resets. Settled in the interface before the RTL.
     - ``test=port_reset``, port 2 reset while the queues are backed up from
       the map sweep, with a second write during its reset, and port 0
       resetting itself while port 3 holds the merge, with pulses and a map
       write behind the write. ``test=resets``, each port reset alone and all
       four together, each with a record right after. Both check the equations
       of the specification, Drop accounting. Passes.
   * - R10
     - On an idle link a status record fills every empty slot, so a lone
       record that reaches its head just after one starts waits up to 3
       cycles, and the latency varies from 7 + W to 10 + W.
     - high
     - Slots start in any cycle, and a status record starts only when no entry
       falls due within 4 cycles. Settled in the interface before the RTL.
     - ``test=status_phase``, 24 lone pulses that meet all four phases of the
       status stream, 815.5 to 824.9 ns from last input beat to first output
       beat against a 10.5 ns spread limit. The latency probe bench on the
       same case, 71 core cycles at ``WINDOW_TIME`` 64 against 72 (run 007).
       Passes.
   * - R11
     - A register write with data 0x40 beats heads at 0x1234_0000 and is
       dropped as late, and data 0x5000_0000 blocks port 0 until its queue
       overflows.
     - high
     - A configuration record is consumed at port 0's head, outside the
       minimum, the late check and the reference. Settled in the interface
       before the RTL.
     - ``test=merge``, map writes with data 0x40, 0x5000_0000, 0x9000_0040 and
       0xC000_0000 and register writes with each top-bit pattern, between
       pulses of port 0 while every port carries traffic. Passes.
   * - R12
     - The merge loop takes 4 cycles a decision. With markers taking
       decisions, one idle board's markers and three busy ports exceed the
       capacity once the boards run 50 ppm fast and the core 50 ppm slow.
     - medium
     - Markers are absorbed into their port's floor at the merger's input
       registers and take no decision. Settled in the interface before the
       RTL.
     - Merge model (liveness). ``test=merge``, one port with markers only and
       three full ports, the boards 50 ppm fast and the core 50 ppm slow.
       Passes.
   * - R13
     - Readout neighbors come from one board at least 16 cycles apart, so with
       ``WINDOW_TIME`` at 8 the first leaves before the second is compared.
     - medium
     - The specification derives the smallest ``WINDOW_TIME`` from
       ``CROSSTALK_TIME``, the record time, the crossing jitter and the merge
       wait, and the register refuses a smaller value. Settled in the
       interface before the RTL.
     - ``test=window`` at ``WINDOW_TIME`` 48, a readout pair at the crosstalk
       limit and one a tick past it. ``test=config``, values of
       ``WINDOW_TIME`` and ``CROSSTALK_TIME`` just outside the bound refused,
       also against a ``WINDOW_TIME`` still waiting for the window. Passes.
   * - R14
     - The map SRAM powers up unknown, so pixel-enable and neighbor bits are
       random until port 0 has written all 1,024 words.
     - low
     - A sweep after ``rst_n`` writes the default into every word before the
       first lookup. Settled in the interface before the RTL.
     - ``test=config``, pulses on pixels 100 and 101 before their map words
       are written, numbered as physical neighbors by the default word.
       Passes. The four-state reset check (``scripts/reset_x.py``) passes on
       the RTL, with no control output unknown after reset and every map word
       defined after the sweep. In runs 006 and 007 it also passed on the
       final netlist and failed on its bad copies.
   * - R15
     - In test mode only the synchronizers were bypassed, so port-reset and
       handshake flops could reset logic during shift.
     - low
     - In test mode every asynchronous reset comes from ``rst_n``. Beyond the
       interface, the bypass is a kept mux cell, because synthesis had folded
       it so that the raw ``rst_n`` reached 6,484 reset pins in normal mode.
     - Scan shift check (``scripts/scan_shift.py``), which shifts every chain
       and traces every asynchronous set and reset pin back to ``rst_n``,
       passed on the final netlist in runs 006 and 007: four chains of 1,602,
       1,602, 1,602 and 1,601 flops, 6,407 reset pins from ``rst_n`` and the
       four lockup latches tied. Its seven bad netlists all fail it.
       ``test=test_mode`` runs every port with ``test_mode`` high and
       ``scan_en`` low and passes (run 008). In run 008 the mutant that
       inverts ``test_mode`` at a receive reset bypass, which survived run
       007, is caught by ``test=resets``, and ``test=test_mode`` catches a
       receive clock mux whose ``clk_core`` input is stuck.
   * - R16
     - A record whose last beat arrives less than three edges before the board
       stops its clock is neither written nor counted.
     - low
     - The board starts its next record on the first rising edge after the
       clock returns (EVB interface, Receive links). The deserializer keeps
       the partial record and adds every nibble that follows, so the partial
       record is then counted as a frame error. If the clock stopped high
       after the 15th nibble, the falling nibble that comes first completes
       the record, and it is checked like any other record. A whole record
       whose clock stops before it is written is written when the clock
       returns, with no frame error.
     - ``test=link_stop``, port 1 stops its clock nine nibbles into a record
       for 400 cycles and then sends its next record from the first rising
       edge after the clock returns. Passes.
   * - R17
     - Fillers only between supply pads leave gaps in which the pad ring's
       rails are open.
     - low
     - I/O fillers in every gap.
     - Grid check (11 of 11), LVS (25 of 25) and DRC (3 of 3, the kit's
       density rules included) of release runs 012 and 014.
   * - R18
     - The kit has SRAM fast views only at -55 C, while the fast corner is
       ``fast_1p32V_m40C``.
     - low
     - None is possible in the design. The specification states that the fast
       corner uses the -55 C view.
     - Corners check of runs 006 and 007, 12 of 12 items. The layout
       settings take the -55 C SRAM views for the fast corner too, and the
       hold figures at fast of runs 005 to 007 rest on them.
   * - R19
     - After a long spell with only markers the reference stays at the last
       pulse (1000) while markers keep the links up. A pulse at 2^31 + 2000
       then compares as earlier than 1000, and every new pulse is dropped as
       late.
     - high
     - The reference also moves forward to the earliest head or floor of the
       ports in the merge. Already handled by the interface, with no RTL
       change.
     - Merge model (stamps cross the wrap, a caught-up port never drops a
       pulse as late). ``test=merge``, markers that step the board time past
       2^31 in steps of 2^28, then a pulse 2^31 + 2000 after the last pulse,
       which is sent. Passes.
   * - R20
     - Port 1 sends a marker at 0, then pulses without a gap. At 2^31 + 100
       its floor 0 compares as later, so port 0 releases its pulse at 2^31 +
       100 ahead of port 1's pulse at 2^31 + 90, which is then dropped as
       late.
     - high
     - Every record taken from a queue, pulse or marker, loads the floor.
       Already handled by the interface, with no RTL change.
     - Merge model. ``test=merge``, port 1 sends one marker and then pulses
       across 2^31, and its pulse at 2^31 + 90 leaves ahead of port 0's at
       2^31 + 100. Passes.
   * - R21
     - The map sweep after reset overwrote early map writes: a write to word
       1000 consumed at cycle 40 is lost when the sweep reaches word 1000 at
       cycle 1000.
     - medium
     - Configuration records wait at port 0's head until the sweep ends.
       Already handled by the interface, with no RTL change.
     - ``test=config``, a write that disables pixel 1023 sent during the sweep
       right after reset, then a pulse on pixel 1023, which is dropped for a
       disabled pixel. Passes.
   * - R22
     - The smallest ``WINDOW_TIME`` missed crosstalk when another pulse of the
       same board lies between the neighbors: with A, B and C within the
       crosstalk time, C reaches the window 32 cycles after A, past a bound
       built on one record time.
     - medium
     - The bound counts one record between the pair (``CROSSTALK_TIME`` + 40),
       and released entries stay in the comparison until their storage is
       reused. At the smallest value a pair with two or more records between
       them may still be missed at full rate, as the specification states.
       Already handled by the interface, with no RTL change.
     - ``test=window`` at ``WINDOW_TIME`` 48, two readout pairs with one
       record of the same board between them and the older pulse smaller, and
       a pair with two records between, where only the released entry can veto
       the newer. With three ports held, released entries that veto the newer
       pulse, that cannot veto the older, and whose storage is reused. Passes.
   * - R23
     - Output time could go backwards after every link timed out: the valid
       bit cleared, and a returning board's held pulse at 3001 left after one
       at 5000.
     - high
     - Only ``rst_n`` clears the valid bit. The host resets when the boards
       restart their time, or after the links have been down for 2^31 ticks.
       Already handled by the interface, with no RTL change.
     - Merge model (output timestamps never decrease, with every port timed
       out). ``test=merge``, every link times out and one board returns with a
       pulse older than the reference. ``test=link_stop``, every clock stops
       and port 3 returns first with a pulse older than the reference. Passes.
   * - R24
     - The port-reset flush count included markers and missed the pulses
       refused while the receive side was barred.
     - medium
     - The flush count takes only pulses and configuration records, both those
       drained from the queue and those refused. Already handled by the
       interface, with no RTL change. A record still arriving when the reset
       starts is refused rather than drained, which gives the same count.
     - Merge model (a ledger of every pulse and configuration record, refused
       during a port reset or flushed), whose planted error that counts
       markers is found. ``test=port_reset``, backed-up queues and markers
       mixed into port 2's traffic during its reset, with the equations of the
       specification, Drop accounting. Passes.

Reset coverage
--------------

R9, R15 and R24 rest on the bench's reset cases, which the table below
lists by reset, by the first access after it, and by the crossing cycle in
which it lands. The specification's two resets are ``rst_n`` and the port
reset, and ``rst_n`` also acts in test mode, where it bypasses the reset
synchronizers. Every ``rst_n`` of ``test=resets`` lasts 1,001 ns, the 1 us
minimum rounded up to a whole nanosecond, and that run starts from random
register values (``+verilator+rand+reset+2``). A port reset has no length to
set, since the chip times it. The bench waits for the specification's longest
port reset (560 core cycles plus 8 receive cycles) before it counts on the
port again. Records that meet a port reset boundary are expected as sent or
flushed, and the flush count must then take every one that did not leave.
All rows pass on the RTL, with the bench of commit b97afa0.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - reset and what meets it
     - run
     - case
   * - ``rst_n`` alone, 77 times after the opening one
     - ``test=resets``
     - each ``rst_n`` lands in traffic, on all four ports for the first 29
       and on port 0's configuration records and the markers of every port
       for the other 48
   * - each port reset alone
     - ``test=resets``
     - final epoch, ``PORT_RESET`` of port 0, 1, 2 and 3 in turn while ports
       1 to 3 carry traffic, and eight resets of port 2 under its own traffic
   * - each port reset alone, full queue and self-reset
     - ``test=port_reset``
     - port 2 reset on a backed-up queue with a second write during it, and
       port 0 resetting itself with pulses and a map write behind the write
   * - all four port resets together
     - ``test=resets``
     - final epoch, one write of ``PORT_RESET`` 0xF
   * - ``rst_n`` during a port reset
     - ``test=resets``
     - the 11th ``rst_n`` after the opening one, while port 1 drains a queue
       of records, and the 48 handshake steps below
   * - ``rst_n`` in test mode
     - ``test=test_mode``
     - the opening ``rst_n`` with every synchronizer bypassed, then records
       through every port
   * - record in, first cycle after ``rst_n``
     - ``test=resets``
     - every epoch, a framed nibble pair on the last receive edge that the
       reset holds, which must leave nothing behind, then a pulse on ports 1
       to 3 that starts at the ready point and must be taken whole
   * - record in, begun before the receive side is ready
     - ``test=errors``
     - after the opening ``rst_n``, a register write (port 0) and a pulse
       (port 1) framed at the first edge after the receive side's own reset,
       and a pulse begun during the reset (port 3), none of them written or
       counted, and a fragment (port 2) cut short by the first real record,
       which counts as one frame error while that record is taken whole
   * - register write, first cycle after ``rst_n``
     - ``test=resets``, ``test=config``
     - every epoch sends a ``LINK_TIMEOUT`` write at the ready point, which
       waits for the map sweep, and ``test=config`` sends a map write during
       the sweep right after reset (R21)
   * - record out, first cycle after ``rst_n``
     - every run, and the four-state reset check
     - the output link is checked from the release on, timeless status
       records included, and ``scripts/reset_x.py`` finds every control output
       known from one core cycle after ``rst_n`` falls
   * - record in and out, first cycle after a port reset
     - ``test=resets``
     - final epoch, port 2 reset eight times under its own back-to-back
       traffic, which starts one receive cycle later against the write each
       time, so that a record completes in each receive cycle after the end
       of the reset and is the first that the port sends again
   * - ``rst_n`` in each cycle of a Gray write pointer step
     - ``test=resets``
     - the 1st to 10th ``rst_n`` after the opening one are stepped by one
       receive cycle across a record of port 2, and the 12th to 29th by one
       core cycle from the write of its record through the pointer's
       crossing and the head load
   * - ``rst_n`` in each cycle of a Gray pop pointer step
     - ``test=resets``
     - the 12th to 29th ``rst_n``, which reach past the pop of that record
       and its pop pointer's crossing to the receive side
   * - ``rst_n`` in each cycle of the port reset request and acknowledge
     - ``test=resets``
     - the 30th to 77th ``rst_n`` are stepped by one core cycle from just
       before port 0's own reset begins, through the request, the drain, the
       acknowledge and the request's fall, to after the acknowledge falls
   * - port reset in each receive cycle of a record and its write
     - ``test=resets``
     - final epoch, the same eight resets of port 2, whose start falls in a
       different receive cycle of port 2's record each time

Two cases are not covered. A register write in the first cycle after a port
reset of port 0 is not stepped, because such a record is either taken or
flushed by timing that the specification leaves free, and the case generator
takes that choice only for pulses. The map write after port 0's own reset in
``test=port_reset`` is sent at the longest reset time instead. The start of a
port reset is stepped only by receive cycles, not by core cycles, since it
follows the merge's decision for port 0's write.

A lost reset on a register that no output shows is found by the four-state
reset check alone. It reads every register of the RTL (758 registers, 6,527
bits) 1 ns after ``rst_n`` falls and before the first clock edge, and fails on
a copy without the reset of ``u_core.u_window.broadcast_height``, both in
``tests/cases/checks/bad_reset.py`` and as a planted fault of sign-off. That
mutant (number 7 of sign-off's draw) still survives the mutant check, which
counts only the bench runs. No output can change under it with ``scan_en``
low, as sign-off's mutant check holds it. The register is read only by the
window entries, into their ``smaller`` flags every cycle and into their
stored height on a write. Both matter only in a cycle with ``accept``, which
needs ``gather_valid``, which follows ``broadcast_valid`` and ``merged_valid``
by one cycle each, and all three are reset. The edge at which
``merged_valid`` raises ``broadcast_valid`` also loads the register through
its clock gate, so after any reset the register is loaded before its first
use, and both copies hold the same value from then on. With ``clk_core``
running, the gate also opens while ``rst_n`` is low and loads the reset
value of ``merged_record``, so the two copies agree again within one clock
edge of any reset.

Revision 1
----------

The change of revision 1 (a link time-out also sets ``stat_error``, and
status word 0 carries the design revision) was read before its RTL patch was
written, against the change and the EVB interface alone, and the reading
worked the time-out against a disable, a port reset, a ``FLAG_CLEAR`` and
``rst_n``, the sticky flag across a board's return, and word 0 on both
revisions. Nothing was run for it. Its ten findings were fixed in the
interface before the patch, and the revision 1 bench (``test=link_stop`` of
the patched cases) covers them. All twelve runs of that bench pass on the
patched RTL, with 100% of lines and branches and 28 of 30 mutants caught (20
of 20 in control logic).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A board that sends a marker every ``LINK_TIMEOUT`` cycles, as Records
       allowed, reaches the merger inside the time-out window, and with a
       slightly slow oscillator it times out for sure. Revision 1 turns that
       into a sticky error.
     - high
     - The marker rule is now every ``LINK_TIMEOUT`` + 1 core cycles measured
       on ``clk_core``, the window's lower bound, and the DAQ sets
       ``LINK_TIMEOUT`` above the boards' interval by their oscillator
       tolerance.
     - ``test=link_stop``, the arrival sweep on every port: no time-out up to
       Δ = ``LINK_TIMEOUT`` + 2 on the RTL.
   * - V2
     - The window was keyed to the edge T at which the port would time out,
       which no pin shows when the record does prevent the time-out.
     - high
     - The window is stated on the interval Δ between the last nibbles of a
       marker and the next record: no time-out up to ``LINK_TIMEOUT`` + 1,
       a time-out from ``LINK_TIMEOUT`` + 5.
     - ``test=link_stop``, Δ from ``LINK_TIMEOUT`` - 3 to + 8 on every port;
       the outcome changes between + 2 and + 3.
   * - V3
     - The ``FLAG_CLEAR`` row named the edge at which ``stat_error`` rises at
       the pins, two edges after the time-out, while the text set the flag at
       the time-out edge, so a clear between the two had no stated outcome.
     - high
     - Every order is stated on the pin edges F (``stat_link[N]`` falls) and
       C (the clear acts), with what each shows at the pins.
     - ``test=link_stop``, clear sweeps on port 3 (C at F stays set, C one
       edge later gives one high cycle) and on port 2 with the flag already
       set by a refused write (falls at C, rises at F).
   * - V4
     - The disable and port-reset rows gave outcomes at internal edges that a
       write through port 0's queue cannot aim at.
     - high
     - The rows compare the edge D at which the disable or reset would drop
       ``stat_link[N]`` with F, and each order shows at the pins.
     - ``test=link_stop``, disable sweep on port 1 and port reset sweep on
       port 2: at one edge the flag is set, one edge earlier it is not.
   * - V5
     - A port that is behind counts as out of the merge by Merge rules but as
       in it by ``stat_link``, so its time-out had two outcomes.
     - medium
     - The flag follows ``stat_link``'s condition: a behind port's time-out
       sets it.
     - ``test=link_stop``, port 2 returns behind and goes silent.
   * - V6
     - A disabled silent port enabled shortly before its count runs out
       times out having been in the merge only briefly.
     - medium
     - It sets the flag, however short its time in the merge.
     - ``test=link_stop``, port 1 enabled about 45 cycles before its count
       runs out.
   * - V7
     - "The queue has stayed empty" did not fit the window's bounds, and the
       bounds mixed core cycles with the asynchronous capture edge.
     - medium
     - The time-out counts from the queue head, Δ is in core cycles of 10 ns,
       and the uncertainty is stated with its causes.
     - ``test=link_stop``, the Δ sweep.
   * - V8
     - "In the same cycle" had no pin timing, and the row "the flag is set
       exactly when ``stat_link[N]`` falls" was wrong for a disable.
     - medium
     - Both pins come from flops on one ``clk_core`` edge through identical
       pads, and the row reads "if and only if the port times out".
     - Every run: the status pins are compared every core cycle.
   * - V9
     - Revision 0 software compares the whole of word 0, never disables
       unused ports, and reads every ``stat_error`` as a data error.
     - medium
     - The interface says what such software must change.
     - Every run: bits 15:10 of every word 0 read 1. The software itself is
       not tested here.
   * - V10
     - The first time-out after ``rst_n``, a ``LINK_TIMEOUT`` write equal to
       the count and the length of a ``stat_link`` drop were left loose.
     - low
     - Each is stated: the ``LINK_TIMEOUT`` + 5th or + 6th edge after
       ``rst_n``, a write at or below the count, and a drop from one cycle
       up.
     - ``test=link_stop``: + 5 edges measured, a sweep of the written
       ``LINK_TIMEOUT`` across the count, drops of 1 to 6 cycles.

Two cases stayed open at release 1.2. A disable before the time-out was
checked only with the flag clear beforehand, and the boards of
``test=link_stop`` ran at 0 ppm, so the window's crossing uncertainty did not
show and the outcome changed at the same Δ on every port. Release 2.0's bench
closes both. ``test=link_stop`` begins with an epoch in which the boards run
50 ppm fast and the core 50 ppm slow, with an arrival sweep of six trials on
each port whose gap steps from ``LINK_TIMEOUT`` + 5.75 down to + 0.75 core
cycles. Port 0 then changes outcome between + 2.75 and + 3.75, and ports 1 to 3
between + 1.75 and + 2.75. A second sweep on port 3 sets the flag by a refused
write, lets a disable meet the time-out over 28 values of ``LINK_TIMEOUT``,
and clears the flag right after the disable: ``stat_error`` stays set
through both and falls only at the clear. Planted faults in scratch copies
(a time-out four cycles early or late, the flag lost, a disable that clears
the flags, a disabled port whose time-out sets the flag) each failed one of
the new sweeps.

Release 2.0
-----------

Release 2.0 is a new base layout with exactly revision 1's function, and it
reads revision 2. The revision now comes from a tie-high and a tie-low cell
for each of its six bits, placed side by side, so that a change of metal and
vias alone can re-tie a bit. The layout also gains groups of spare cells on a
grid over the core. A trial, which is not a release, re-ties the revision to
3 on the release 2.0 database by metal alone.

The change was read once, after its RTL and flow scripts were written: the
RTL of the revision ties and of status word 0, the spare cell step of detailed
placement and its settings, the scan stitching, the metal-only revision stage
with its make rules, sign-off configuration and planted fault, and the scan
shift, floorplan and four-state reset checks. No layout, bench or sign-off run
of release 2.0 or of the trial had been made then. Two things were run for the
reading: an elaboration of the kit cell models that the four-state reset
check compiles (M6), and a probe of the router's database with a tie cell
pair held as the spare step holds it (M2).

Several questions found no fault. Synthesis keeps every tie cell that the RTL
places, and the spare step stops unless exactly one tie cell of each bit has
loads, so a tie that synthesis has cut off from the status logic stops the
flow there. No step before the spare step repairs the netlist or touches a
tie cell. From that step on, both tie cells of a bit and their nets are
dont_touch and fixed beside each other, and the final stage stops when a
dont_touch cell has moved or changed. The
ties reach status word 0 through the status multiplexer and the framer's send
register alone, with no flop, reset or scan cell of their own, so the first
status record after ``rst_n`` carries the revision, in test mode with
``scan_en`` low as well. Every bench run compares bits 15:10 of every word 0
with the expected revision. The spare flops take the clock, reset and scan
enable of the ungated ``clk_core`` flops, and the stitching takes every scan
flop into a chain. The spares therefore sit in the core part of the chains,
their reset traces back to ``rst_n`` in test mode, and their tied D and their
reset leave nothing unknown for the four-state check. Each spare tie cell
drives at most eight inputs (``SPARE_TIE_LOADS``), which is exactly the kit's
fanout limit, and each revision tie drives one. Every pin of the kit's cells
is drawn on Metal1, so a metal fix reaches a spare flop's D and Q with Metal1
to Metal5 and their vias, and no contact or lower layer changes. Q already
drives the chain's next scan input and keeps it, and the group's antenna
diode serves a long new wire into D. These answers rest on reading alone.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The spare step gives the unused tie cell of each bit a net of its own,
       so both cells of every pair drive a net. The revision stage takes a
       net on a tie pin as the bit's driver, finds two at the first bit and
       stops (FLW 122) before any change. The revision 3 trial cannot finish
       on a release 2.0 layout.
     - high
     - Fixed. The stage takes the tie cell whose net has loads as the
       driver and swaps the two nets, so that the unused cell keeps a net of
       its own.
     - The trial (``make rev3-final``).
   * - M2
     - With M1 fixed, the swap still fails. The spare step holds both tie
       cells and both nets as dont_touch, and the database refuses to
       disconnect or connect a pin of a dont_touch cell or net. The probe
       held a tie-high and a tie-low cell that way, and all four attempts
       were refused (cell and net, disconnect and connect). A later metal fix
       that takes a spare cell meets the same refusal.
     - high
     - Fixed. The stage clears dont_touch on the pair and both nets for the
       swap alone and sets it again after. Its own cell check still holds
       both cells to their master and place.
     - The probe above, and the trial.
   * - M3
     - The trial re-ties bit 0 alone (2 to 3), and the spare step's test
       shows only that a tie net has some load. A netlist that reads bit 3's
       tie at one gate but builds the rest of word 0's multiplexer on the
       constant passes that test, the equivalence proof of release 2.0 and
       every bench run, and reads a wrong bit 3 once bit 3 is re-tied.
     - medium
     - Checked once, outside ``make signoff``. The revision stage re-tied all
       six bits (2 to 61) on the release 2.0 candidate in a scratch folder;
       sign-off's ``equiv`` and ``rtl`` passed against the RTL at revision
       61, and ``equiv`` of the unchanged layout against the same reference
       failed on exactly the six framer bits of the field (run 018).
     - Run 018, scratch run; not repeated by the release run.
   * - M4
     - A functional metal fix whose design file leaves out
       ``EVB_DESIGN_REVISION`` reads 2 in its RTL and in its layout. The
       bench, the equivalence proof and the RTL check all pass, and software
       cannot tell the chip from release 2.0. The revision stage cannot
       serve such a fix, since it refuses every cell change.
     - medium
     - Open, since the flow has no stage for a functional metal fix yet.
       Such a stage should re-tie in the same run to a number that no
       release has used, set the define in its design file, and carry a
       planted fault in which the revision still reads its start, as the
       trial does. The EVB interface now says that revisions from 3 on are
       metal revisions whose changes the integration notes list.
     - The trial's planted fault shows the pattern: its bench at revision 3
       must fail on RTL that still reads 2. Not run yet.
   * - M5
     - DAQ software written for release 1.2 that turns on its time-out
       handling for revision 1 exactly reads 2 from release 2.0. It then
       takes every ``stat_error`` as a data error, although the chip sets
       the flag on a time-out as before.
     - medium
     - Fixed in the EVB interface. The revision table gives release 2.0 and
       its metal revisions, the rules marked revision 1 hold for revision 2,
       and software tests for a revision of 1 or more.
     - Every bench run reads bits 15:10 of every word 0 (2 for release 2.0,
       3 in the trial). The software itself is not tested here.
   * - M6
     - The kit cell models that the four-state reset check and the latency
       probe compile with the RTL now define ``sg13g2_tiehi`` and
       ``sg13g2_tielo`` twice. The elaboration of that file stopped on the
       duplicate definitions, so both checks fail before they simulate, and
       so does the planted reset fault that sign-off runs through the
       four-state check.
     - medium
     - Fixed. The added pair of models was taken out again, since the file
       already held both cells.
     - The four-state reset check (``scripts/reset_x.py``) and its planted
       fault.
   * - M7
     - Spare flops hang only on ``clk_core`` and keep out of the receive
       strip and the clock muxes. A fix in port 2 that needs one more flop on
       ``rx_clk2`` has none. The nearest spare, moved onto the receive tree
       by metal, stays among the core flops of chain 2 past the lockup
       latch, where in shift it takes its clock from another branch than its
       neighbors with no latch between.
     - low
     - Open for the layout. The integration notes limit metal fixes to the
       core domain (Spare cells and metal-only changes, Metal-only
       changes); spare flops on the receive clocks, stitched ahead of each
       port's lockup latch, were not added, since the receive bands are kept
       clear of spares. Release 4.1 adds them (Release 4.1, Q4).
     - None.

Not read for this reading: the testbench, model and case changes beyond the
revision check, the final stage's new hold and capture trim code, the spare
list script and the hand-off views.

Release 2.1 (revision 3)
------------------------

Revision 3 sets ``stat_drop`` only for records lost to a full queue or
arriving late, by ten spare gates wired on release 2.0's final layout. The
change was read once, after its first sign-off run (run 020, trial 1): the
RTL patch and the patch series with its faults, the metal-only stage and its
mapping script, the stage's reports, the sign-off configuration and the spare
list script. The bench, model and case patches, written by another author
from the interface, were read only where they name the drop words and the
revision.

Several questions found no fault. The new next state is ``loss |
(stat_drop & !flag_clear)``, with the loss taken from words 9 + 8N and
13 + 8N of the four ports, which is the patched RTL's rule with the same
one-cycle pipeline; ``equiv`` proves it against the patched RTL with
``scan_en`` low. The cut moves only the flag register's D pin. Its scan
input, scan enable, clock and reset keep their nets, so the scan chain
through ``stat_drop`` and ``stat_error`` is unchanged, and the shift mode's
slack is as release 2.0's. Nothing outside the old cone read the old
next-state net or its gates: the stage grows that cone until no gate outside
it reads it, and all eight gates end in it.

R8 to R10, and the netlist facts in R2, came from a second look at the
candidate layout of run 021, for which three things were run. The flag
register's pins were compared in release 2.0's and revision 3's final
netlists, and only D had moved (from ``_20710_`` to
``u_core.u_status.drop_rule_flag_next``), while scan input, scan enable,
reset and clock kept their nets. The held-wire check was run again on the
two final DEFs and passed. The wires of every net were compared between the
two DEFs, which is where R10's count comes from.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first stage routed every net that gained a load anew. The long
       new routes of ``count_inc[9]`` and ``count_inc[33]`` ran beside
       clock-tree wires, and the clock table at slow changed one line.
     - medium
     - Nets that only gain loads keep their wires for the router, and each
       input comes from the copy of its register's output nearest the spare
       group. One line still differs by 0.05 ps across the rounding point,
       because the router routes ``count_inc[25]`` and ``count_inc[29]``
       anew. Open, listed in ``signoff/pending`` and the README.
     - The own checks' table comparison (``scripts/compare_tables.py``) and
       its planted fault.
   * - R2
     - ``count_inc[9]`` is taken from ``net2236``, a repair buffer's output.
       A later netlist may have no such buffer.
     - low
     - The stage follows buffers from the register's own net only, so a
       copy always carries the same signal, and with no buffer it takes the
       net itself. In revision 3's netlist ``net2236`` is the output of
       ``rebuffer2236`` (``sg13g2_buf_1``) on ``count_inc[9]``. Without it
       the branch would start at the register 1.1 mm away again, as in run
       020's first two trials, and the table comparison would show the
       effect.
     - ``equiv`` against the patched RTL; the layout fault without the spare
       wiring fails it.
   * - R3
     - A ``FLAG_CLEAR`` written in the cycle of a late pulse's drop cannot
       act at that edge: the configuration record waits for a merge cycle
       without a decision, so the late pulse's flag stays high for one
       cycle. The interface's merge rules said the record waits for a cycle
       that releases nothing.
     - low
     - The interface now says so in Drop flag, in the ``FLAG_CLEAR`` rows
       and in the merge rules.
     - ``test=errors``, the late-pulse sweep against a fixed ``FLAG_CLEAR``
       on ports 1 and 2, at both revisions.
   * - R4
     - The windows of the drop flag were measured in zero-delay RTL
       simulation only.
     - low
     - Open, listed in the README. Each window holds two cycles of crossing
       uncertainty over the measured start.
     - ``test=errors``, one trial per kind and port.
   * - R5
     - The stage's hold delay branch and spare diode branch never ran,
       since no new path was short of hold and no new wire broke the
       antenna rule.
     - low
     - Open, listed in the README. The stage stops on a new path under
       +0.050 ns of hold and on any antenna violation, so an untried branch
       that fails cannot pass unseen.
     - The stage's own checks; none exercised by a planted fault.
   * - R6
     - The spare list takes a spare as used from its connections. A list
       that disagreed with the stage's record of what it wired would hand
       off a wrong map of free spares.
     - low
     - The list fails unless the spares in use are exactly those the stage
       names.
     - ``tests/cases/checks/bad_spares.py``, with one used spare left out
       and one free spare added.
   * - R7
     - The router moved the wire of one net beside the change,
       ``u_core.u_merger.port_active[0]``, which is not a clock, receive-band
       or DAQ output net, so the held-wire check does not hold it.
     - low
     - Accepted: its timing is within sign-off's slack check, and the
       ``nets_rerouted`` goal leaves ten nets for such moves.
     - ``slack``, and the ``nets_rerouted`` goal.
   * - R8
     - At revision 3 only a full-queue drop can reach ``stat_drop`` at the
       edge where a ``FLAG_CLEAR`` acts. A late pulse never meets the clear
       (R3), and a parity error no longer sets the flag. The interface says
       that the flag stays set then, but the bench sweeps only a late pulse
       and a parity error against a clear, so no revision 3 run shows a loss
       winning over a clear at one edge. The other rows for revision 3 are
       run: the parity sweep shows ``stat_error`` staying set and
       ``stat_drop`` falling at that edge, and the time-out rows are
       unchanged.
     - low
     - Open. The RTL's priority (``drop_seen`` or the held flag) is
       release 2.0's, which the parity sweep checks at revision 2, and
       ``equiv`` proves the new gates equal to it. A full-queue sweep
       against a fixed ``FLAG_CLEAR`` in ``test=errors`` would close it.
     - ``equiv``; ``test=errors`` parity sweep on the base bench. No
       revision 3 case.
   * - R9
     - A revision 4 made with revision 3's settings would start again from
       release 2.0's database, frozen start, tables and held wires, and
       would drop revision 3's wiring. Going from 3 to 4 also re-ties three
       bits (0, 1 and 2), not one. Group 11 has no NOR2, NAND2, AND2, OR2,
       A21OI, A22OI or inverter left, and 517 spares stay free in the 30
       complete groups and group 11's XOR, multiplexer, buffer, hold delay
       cell, diode and two scan flops.
     - low
     - Open until a revision 4 is set up. The integration notes now say that
       a later revision starts from the last revision's final database and
       re-ties the revision again. M4 of Release 2.0 is closed for revision
       3: the stage re-ties in the same run, and the series carries a fault
       in which the revision still reads 2.
     - The stage stops on a start that already reads the target (FLW 123);
       the ``revision_still_2`` fault fails the bench.
   * - R10
     - The comparison of the two final DEFs finds 27 nets with other wires,
       the 26 that the stage lists and ``port_active[0]``, while sign-off's
       ``nets_rerouted`` reads 26 (run 021). The goal's count and the
       stage's list therefore do not match net for net, and which net the
       count leaves out was not traced.
     - low
     - Open. Both counts lie well within the goal of 36, so the goal holds
       either way.
     - The ``nets_rerouted`` goal; the DEF comparison is not part of the
       flow.

Not read for this reading: the bench, model and case patches beyond the drop
words and the revision, and the interface's windows table against the bench
code that measures it.

Release 3.0 (the 111 MHz grade)
-------------------------------

Release 3.0 signs off one new base layout at 100 MHz and at 111 MHz. Before
the work started, the request was read against the specification, the
interface, the constraints, the case generator and the locked limits and
testbench, and seven findings shaped it (T1 to T7). Three more came out of
the layout trials of run 022 and the first sign-off runs (T8 to T10).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Shift's ``rst_n`` and status bounds were 10.0 ns, written as a
       quarter of the shift period, while the 111 MHz limits hold every
       ``set_max_delay`` of both modes to 9.0 ns.
     - high
     - Both constraint files read the grade's core period from
       ``CORE_PERIOD_NS``, and every bound in both modes is one core
       period. Shift's clock stays at 40 ns.
     - ``sdc``, ``constrained`` and ``exceptions`` of both configurations
       (``max_delays_ns`` 10 and 9 in the record rows, run 022);
       ``scripts/exception_cover.py`` in both modes at both periods, no
       fault (run 022).
   * - T2
     - At 9.0 ns the boards deliver a record at most every 40 ns, which is
       4.44 core cycles, so a workload at full rate measures the boards and
       not the chip's four cycles a record. The 10 ns workload case run at
       9.0 ns reads 4.255 cycles a record.
     - high
     - The 9.0 ns workload case holds board 3 back for 30 us after the map
       sweep, well inside its time-out, while the other queues fill, and
       the measured stretch lies inside the drain.
     - ``test=workload`` on the 9.0 ns set (``bench_cycles_per_record`` 4,
       evb_111 record rows, run 022); model tests
       ``test_workload_measures_the_chip_on_a_backlog`` at both periods.
   * - T3
     - The case generator used 10.0 for core cycles and for 10 ns ticks
       alike, so a 9.0 ns set would have kept 10 ns waits, sweeps, probe
       bounds and test-mode clocks, and its sweeps would not have met
       ``clk_core`` at one phase.
     - high
     - The generator takes the core period (``--core-period-ns``). Every
       core-cycle figure follows it, timestamps stay ticks, and trials
       start on a common multiple of the board and core periods.
     - ``scripts/check_cases.py`` in CI: the generator at 10.0 ns writes
       the locked cases byte for byte, and at 9.0 ns the committed 9.0 ns
       set; seen to fail on a changed byte, a missing and an extra file.
   * - T4
     - The chip's floor ``WINDOW_TIME`` ≥ ``CROSSTALK_TIME`` + 40 adds
       ticks to core cycles. At 9.0 ns with ``CROSSTALK_TIME`` 8 and
       ``WINDOW_TIME`` 48 a neighbor can reach the window 472 ns after the
       pulse, which leaves after 432 ns, and its veto is lost.
     - high
     - No RTL change, since one netlist serves both grades. The
       specification (Smallest WINDOW_TIME) derives each grade's floor and
       largest ``CROSSTALK_TIME`` as host rules: 53 at ``CROSSTALK_TIME`` 8
       and 9.0 ns.
     - ``test=window`` on the 9.0 ns set, with the farthest neighbor at
       ``WINDOW_TIME`` 53 and ``CROSSTALK_TIME`` 8 and at 96 and 47, each
       vetoed; model tests of the rules at both periods.
   * - T5
     - ``LINK_TIMEOUT`` resets to 100,000 cycles, 0.9 ms at 111 MHz, so a
       board that sent a marker every 0.95 ms, as the interface then
       allowed, would time out.
     - medium
     - The host writes 111,112 at 111 MHz (interface, 111 MHz grade;
       integration notes, Start-up settings by grade), so a stopped board
       leaves the merge after 1.0 ms at both grades. Since release 4.0 every
       board keeps the 81.5 us record gap (P1), far inside either value, and
       the time-out only bounds how long a stopped board holds the merge.
     - Model test of the host rules, and P1's model tests of the record gap
       at both grades. The time-out itself is covered at 9.0 ns by
       ``test=link_stop`` on the 9.0 ns set.
   * - T6
     - The locked cases must not change, and the 111 MHz bench needs its
       own expected results.
     - high
     - The 9.0 ns set stands in ``tests/cases/grade_111`` with the same
       twelve names, and ``design_111.json`` gives each bench run
       ``+cases=tests/cases/grade_111``.
     - ``lock``, ``design`` and ``bench`` of both configurations in CI.
   * - T7
     - Every earlier release was signed off against a lock that has since
       gained a limits file and revision 3's testbench and cases, so none
       passes today's ``lock``.
     - low
     - The README says so; the other checks of those releases are
       unaffected.
     - Not run on the old commits in this release.
   * - T8
     - On release 2.0's flow at 9.0 ns, port 3's receive tree hung on a
       trunk buffer at its sinks' center, 385 um east of its mux, and
       sign-off's ``clocks`` margin on its capture flops read 27 ps.
     - medium
     - The trunk is taken out and the first buffer at the mux takes its
       cell (``flow/cts.tcl``).
     - ``clocks`` of both configurations: 106 / 98 / 105 / 105 ps on the
       candidate (run 022).
   * - T9
     - The same flow placed 29 spare groups, not release 2.0's 31, since
       four west grid cells had no room on the new netlist's placement.
     - medium
     - Global placement keeps room at release 2.0's 31 places and the
       groups go there. The unit rule adds one beside the map unit.
     - ``rebuilt`` (the spare list) and the own check on the spares
       (farthest register 339.1 um from a group).
   * - T10
     - The errors run's faults name the run ``test=errors``, which the
       111 MHz bench calls ``test=errors,cases=grade_111``, so at that
       grade the faults would have named no run.
     - low
     - ``signoff/evb_111.toml`` names the grade's run.
     - ``faults`` of evb_111, 8 of 8 (run 022).

Release 4.0 (core power)
------------------------

Release 4.0 takes core power out of release 3.0 with the same function,
pins and targets. P1 to P5 came from reading the change against the
specification, the interface, the sign-off configurations and run 024's
power report before the RTL was changed. P6 and P7 came out of the layout
trials of run 025, and P8 out of the release run's idle measurement (run
026).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The interface let an idle board space its markers up to
       ``LINK_TIMEOUT`` + 1 core cycles (1.0 ms at the reset value), for
       example 0.95 ms apart. The quiet
       board's floor holds every later pulse of the other ports until its
       next record, and a busy port's 512 places fill in 81.92 us. With
       markers 0.95 ms apart each of three busy ports drops about 5,425 of
       the 5,937 records that it sends in a gap. Throughput said that an
       idle board never takes capacity from busy ones.
     - high
     - Every board starts each record at most 81.5 us of board time after
       the timestamp of its previous one, at both grades (specification,
       Record gap, derived as 81.62 us at 10 ns and 81.64 us at 9.0 ns, with
       the three full queues drained in 61.4 and 55.3 us). The link time-out
       is the bound for liveness only.
     - Model tests at both core periods: ``test_record_gap_band`` (no
       full-queue drop at 81.5 us, drops at 82.0 us, for a quiet board of
       markers and of pulses), the rule against the derived bound and the
       drain, and ``test_pulse_every_200_us_overflows_busy_ports``. The
       locked bench has no run with such a gap.
   * - P2
     - A power figure from another source than sign-off's check cannot be
       held to a goal. An estimate of the SRAMs at about 5 mW against the
       1.21 mW that sign-off measured (run 024) shows how far apart they
       lie. Sign-off's own figure also has limits that a reader must
       know: no glitch power, since the activity comes from a simulation
       without cell delays, and the SRAMs' fast-corner power from the kit's
       -55 C view.
     - medium
     - Every power figure in the documents is sign-off's ``power`` check on
       the final netlist with the workload's activity and extracted
       parasitics, named by its run, and the specification (Power) says
       that ``power_mw`` counts every instance, pads included, and what the
       figure leaves out.
     - ``power`` of both configurations. ``scripts/power_split.py``, whose
       groups equal sign-off's own to the last digit in all six runs of
       run 024, fails on a bad report (``bad_power_split.py``).
   * - P3
     - The DAQ pads take 53.2 of release 3.0's 71.4 mW (74%). A goal on the
       total would let a 10% cut of the core (1.8 mW) read as 2.5%, and a
       change in the pads' activity would hide or fake a core saving.
     - medium
     - The goal is on core power, ``power_mw - pad_power_mw``: at most
       14.78 mW in ``signoff/evb.toml`` and 15.40 mW in
       ``signoff/evb_111.toml``, the figures that run 025 reached. No goal
       holds the pads, so a rise there (P6) shows only in the total and the
       split.
     - ``goals`` of both configurations, in the release run.
   * - P4
     - The receive side meets its 0.585 ns spread goal by 6 ps on ports 0
       and 2 in release 3.0, and the DAQ outputs have the worst setup slack
       (+0.147 ns). A sizing step that reached a capture branch, a
       balancing stage or the DAQ branch would move the spread, the
       ``clocks`` margins or the output window. A spare or revision tie
       that it resized would no longer match the committed spare list.
     - high
     - The clock gates stay out of the receive units and the DAQ branch.
       The power recovery holds the DAQ branch, the receive units with
       their capture branches and balancing stages, the clock muxes, the
       spares and the revision ties (``RESIZE_HELD``), and lists every
       resized cell.
     - ``slack`` and ``clocks`` of both configurations on every trial of
       run 025. The per-port and output tables of the own checks and the
       ``rebuilt`` check of the spare list (672 cells at the same places),
       in the release run.
   * - P5
     - The clock gates must leave every output as it was, cycle for cycle.
       Sign-off's ``equiv`` compares the new netlist only with the new RTL,
       and the bench accepts a window of cycles for some outputs: an RTL
       whose ``stat_drop`` rises one cycle late passes 4 of the 6 bench runs
       on which its pins differ.
     - high
     - Each enable is the condition under which its register can change
       (specification, Scan and clock gating, Gate enables).
       ``scripts/compare_pins.py`` simulates 25b058d's RTL and the new RTL on every bench run and the
       idle case at each grade and fails on any difference in the changes
       of any port or their times.
     - The pin comparison in CI and the own checks: 28 of 28 runs identical
       (run 025). It fails on ``stat_drop_one_cycle_late.patch`` (6 of 28
       runs differ), and ``bad_pins.py`` sees it fail on a missing
       reference commit, a missing run, a missing RTL file and a time-out.
       It covers the bench's runs, not every input sequence. Release 4.1
       proves the gates for every input sequence (Q1).
   * - P6
     - A ``scan_out`` pad shows the last flop of its chain in normal
       operation too, into 10 pF. On the clock-gated netlist the stitch
       ended three chains on ``tx_data[3]``, ``tx_data[12]`` and
       ``tx_data[15]``, and the pads rose from 53.2 to 59.9 mW (run 025,
       step A).
     - medium
     - Each chain ends on a spare flop of its quarter, whose D is tied low,
       and the stitch stops if a quarter has none. A metal fix that takes
       one of these four flops would make its pad toggle again, which the
       integration notes say.
     - ``power`` of both configurations: pads 53.132 mW at 100 MHz on step
       B's layout (run 025). The scan shift check of the own checks, which
       shifts through every chain, in the release run.
   * - P7
     - The capture flops move by a row or two with every new placement. On
       step A's layout port 1's spread at slow read 0.587 ns, over the
       0.585 ns goal.
     - medium
     - None in the flow. On step B's layout port 1 reads 0.557 ns, and the
       capture trim kept both of its margins at 0.015 ns or more on every
       port. Open in release 4.0. Release 4.1 holds the receive side
       in place (Q3).
     - The per-port table of the own checks and sign-off's ``clocks``
       check, in the release run.
   * - P8
     - In the idle case (markers only) the merger takes 4.46 mW at 100 MHz
       against release 3.0's 3.48 mW, and the core falls by 7% only. The
       gate on a queue head's copy opens whenever the head is popped or not
       valid, so while every queue is empty between markers the copies,
       keys and low halves load in every cycle, with the new gates and
       flags on top.
     - low
     - None in release 4.0: the targets are on the workload, where the
       head of each port changes about once in 16 core cycles at full rate,
       so the gate is mostly shut. An exact enable from
       the queue's own head load would keep the gate shut while a queue is
       empty; it was not tried. Open in release 4.0. Release 4.1 takes
       the enable from the queue's head load (Q2).
     - ``signoff/evb_power_idle.toml`` and ``evb_111_power_idle.toml`` with
       their splits, in the release run (run 026).

Release 4.1
-----------

Release 4.1 is a new base layout with release 4.0's function, pins and
targets. Q1 to Q5 are the weaknesses that release 4.0 left open (P5, P7,
P8, M7 and the simulator's warning on the merger). Q6 and Q7 came out of
writing the gate proofs, Q8 out of the first layout with the receive spare
groups, Q9 out of the proofs' own limits, and Q10 out of the first release
candidate's sign-off run. Q11 and Q12 came out of reading release 4.1's
sign-off reports again for its hand-off documents (runs 029 and 030).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The clock gates rest on properties that only the pin comparison
       checks, for example that a queue changes its head only after a pop or
       while it shows none. The comparison covers the bench's runs and the
       idle case, not every input sequence, and an enable that misses a case
       that no bench run reaches would pass it (P5).
     - high
     - Release 3.0's merger, queue and window are proven equal to the new
       ones at their outputs in every cycle, for every input sequence, by
       unbounded proofs (specification, Verification, Gate proofs). Each
       assumption of one unit is proven on the unit that drives it.
     - ``gate_proofs`` in CI and in the own checks: five jobs PASS in 42 s
       (run 029).
       ``gate_proofs_bad_input``: each of the nine bad patches gives a
       counterexample.
   * - Q2
     - Idle, the merger took 4.46 mW at 100 MHz against release 3.0's
       3.48 mW, and the core fell by 7% only, because the copy gate opened
       whenever a queue showed no head (P8).
     - medium
     - The copy gate opens on the queue's ``head_fresh`` alone, which the
       gate proofs cover like every other enable. The idle bounds are in the
       specification (Scan and clock gating, Idle enable of the head copies).
     - ``scripts/power_bound.py`` on both idle runs in ``make signoff``,
       seen to fail with a bound just below the figure. On its own layout
       the idle core read 10.969 and 11.777 mW and the merger 1.205 and
       1.337 mW (run 027).
   * - Q3
     - The capture flops and balancing stages were legalized among other
       cells after global placement, and the receive trees' cells and
       layers followed the netlist. Port 1's spread read 0.587 ns on one
       trial layout, over the 0.585 ns goal, and port 0's ``clocks`` margin
       read 37 and 79 ps on two layouts from one synthesis (P7, run 025).
     - medium
     - The receive strip: each port's front end placed from the pad ring
       and fixed before global placement, reserved sites for the cells of
       the clock tree stage, the first tree buffer's cell and place held,
       one cell per tree level, fixed routing layers and the tree trim
       (specification, Floorplan, Receive strip).
     - The floorplan check in CI, which fails on a capture flop moved by one
       site and on a core gate on a first buffer's site. Trial layouts from
       release 4.0's and the new netlist on the final flow: spread moved by
       6 ps at most and the ``clocks`` margin by 9.0 ps, with every port
       within the goals (run 028). The per-port table and ``clocks`` of the
       release run.
   * - Q4
     - A metal fix in a receive domain had no spare flop, and a core spare
       moved onto a receive tree would sit past the lockup latch (Release
       2.0, M7).
     - low
     - Each port has spare groups on its own ``rx_clkN`` tree and reset,
       stitched ahead of its lockup latch, and a second group where one
       cannot reach every receive register (port 0 in release 4.1, ports 0
       and 3 on the first layout with them; specification, Spare cells,
       Receive-domain spare groups).
     - ``rebuilt`` (the spare list) and the spare list's reach lines, whose
       bad input without a port's groups, or without a flop of each, fails.
       The scan shift check through every chain, in the release run.
   * - Q5
     - Verilator warned MULTIDRIVEN on the merger's ``in_record``, ``key``
       and ``key_low``, whose ports were written by one gated process each.
     - low
     - Each port's copy, key and low half are declared inside its generate
       block.
     - The bench's Verilator build, which no longer warns, and the pin
       comparison, 28 of 28 runs identical (run 027).
   * - Q6
     - With the merger's proof assuming that a head holds while it is valid
       and not popped, the patch that drops ``in_fresh`` from the key gate's
       enable passed. The term is redundant for the queue as built, and the
       bad patch showed nothing.
     - low
     - The merger's proof assumes only the weaker property that a head
       changes just before ``head_fresh``, which the queue proves. The term
       stays in the RTL.
     - ``gate_proofs_bad_input``: the patch gives a counterexample at step
       4.
   * - Q7
     - The window was proven at ``WINDOW_DEPTH`` 24, which the miter set by
       hand. Nothing checked it against the depth that ``evb_core``
       instantiates, so a change of depth would have left the proof on a
       window that the chip no longer has.
     - medium
     - The miter's depth has no default. ``scripts/prove_gates.py``
       elaborates ``evb_chip``, counts the entries of ``u_core.u_window``
       and passes the count to every window job, then elaborates each job's
       own miter before its proof and fails a job whose copies hold another
       depth (commit e242c4f).
     - ``gate_proofs`` (its log names the depth, 24, for each window job)
       and ``gate_proofs_depth_bad_input`` in CI and in the own checks: a
       miter fixed at 16 entries fails all three window jobs.
   * - Q8
     - On the first layout with receive groups, port 2's farthest receive
       register lay 458.6 um from its group, 41 um inside the 500 um spare
       distance, and on release 4.1's layout port 3's lies 470.3 um from
       its group (run 028). A placement that moves it further has no group
       in reach.
     - low
     - The spare step adds a second group beside the farthest register
       wherever one group cannot reach every register, as it does on port
       0 in release 4.1, and stops if that group finds no room.
     - The spare list, which fails on a receive register over 500 um from
       a complete group of its port, in the release run.
   * - Q9
     - The proofs leave some things unchecked. The queue's synchronizers are
       plain flops, so metastability is outside the proof. The RTL's own
       assertions are not read by any job, and the queue's reachability
       (cover) run is not committed, since the runner takes prove jobs
       alone. Mutant 7 still survives sign-off's mutant count (Q11).
     - low
     - The crossings are judged by sign-off's ``crossings`` check. Every bad
       patch must give a counterexample, which shows that each proof can
       fail. The lost resets of mutants 7 and 31 are proven to reach no
       output (specification, Verification, Mutants 7 and 31), which does not
       change the count.
     - ``crossings`` of sign-off, ``gate_proofs`` and ``gate_proofs_bad_input``.
       The cover run reached all nine covers by step 51, outside CI.
   * - Q10
     - The first release candidate's sign-off read hold at +0.037 ns at the
       map SRAM's data end, against the 0.050 ns goal.
     - high
     - The last stage's hold margin (``ECO_HOLD_MARGIN``) was raised from
       0.09 to 0.12 ns, since the end came out of the stage's reroute
       0.029 ns under its padded margin and sign-off's extraction put 12 fF
       less on the flop's long net (run 028).
     - ``goals`` (hold at least 0.050 ns): the candidate read +0.113 ns
       (run 028), and the release run judges it again.
   * - Q11
     - The documents of releases 4.0 and 4.1 named mutants 7 and 31 as the
       survivors of sign-off's draw, as in release 2.0 (run 019). From
       release 4.0 on, sign-off's own list reads otherwise at both grades
       (runs 026 and 029). Mutant 31 (``g_entry[4].u_entry.y`` never reset)
       is proven equivalent, and the second survivor is mutant 8, the clock
       pin of port 0's empty-count gate inverted
       (``u_core.u_merger.g_port[0].u_count_gate.u_cell``). No test of the
       project caught mutant 8. Its count runs a cycle ahead, so port 0
       times out a cycle early, which the testbench's time-out checks
       accept.
     - medium
     - The pin comparison with release 3.0 catches mutant 8: four of its 28
       runs differ at ``stat_link[0]`` (``merge`` and ``link_stop`` at both
       grades). ``bad_pins.py`` applies the mutant as a patch and must see
       ``link_stop`` differ. The documents now name mutants 7 and 8. The
       draw and the design are unchanged, so sign-off still counts 28 of 30.
     - ``pins_bad_input`` in CI and in the own checks, at each grade.
   * - Q12
     - In scan shift, setup from ``rst_n`` to the window entries' clock
       gates fell from +4.156 ns in release 4.0 to +1.788 ns at 100 MHz and
       +0.788 ns at 111 MHz. The reset tree below the core reset bypass mux
       is 36 levels deep against 16, and entry 19's path holds 33 buffers
       (4.68 ns) where release 4.0's held 12 (2.29 ns). The flow times shift
       first at the clock tree stage, whose repair touches failing ends
       only. Release 4.0's tree was rebuilt there only because 526 reset
       ends failed on the stitched layout and 531 shift ends at the clock
       tree stage (run 030).
     - low
     - None on this layout, since the fix moves it. For the next base layout
       the tree below the mux is removed by name after detailed placement
       and buffered again, and the stitch stage times shift. The expected
       gain is about 2.4 ns.
     - Open. Sign-off's ``slack`` in shift, which meets the goal at both
       grades (run 030).

Release 4.2
-----------

Release 4.2 is release 4.1 with the core ring's lines 5 um apart. S1 was
reported against release 4.1's GDS (commit 5794181) from a DRC run that
included the kit's recommended rules, which sign-off's DRC leaves out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The core ring drew its VDD and VSS lines 10 um wide and 4 um apart,
       since one setting gave both the space between the lines and the
       inner line's offset from the core. Along the north and south sides
       both lines are on TopMetal2 and run 1,668 um side by side, which
       breaks the kit's recommended rule TM2.bR (5.0 um beside a line wider
       than 5.0 um over a run of more than 50.0 um) at (1200.72, 365.78)
       and (1200.72, 2696.02). Sign-off passed release 4.1, and the kit's
       deck run on its TopMetal2 table alone finds neither gap (run 032).
     - medium
     - The inner line keeps its 4 um offset from the core
       (``RING_CORE_OFFSET``) and the lines stand 5 um apart
       (``RING_SPACING``), so the outer VDD line moves 1 um out
       (specification, Power grid and IR drop).
     - ``wide_space`` in the own checks, on the final GDS: both gaps on
       release 4.1's GDS, none on release 4.2's (run 032), and none in the
       release run at either grade (run 033). ``wide_space_bad_input`` in
       CI and in the own checks: nine drawn layouts, four of them with a
       miss.
