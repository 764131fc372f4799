EVB design review
=================

The plan was read against the requirements by people who had no part in it.
They worked concrete cases through it (area and pin counts, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards) and reported only faults that they could show with a failing case.
R19 to R24 came from a second such reading of the fixed plan. Nothing was run
for either reading, so every case below was worked by hand, and every test or
run named in the last column is still planned until its record exists.
Bench runs are named by their plusarg and layout runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The input pad passes a rising edge in 0.13 ns and a falling one in
       0.68 ns at slow (0.05 and 0.30 ns at fast). One data bit then spreads
       0.55 ns by itself, and the falling-edge capture flops see their clock
       0.55 ns late, about 1.1 ns per port against 0.6 ns.
     - high
     - An edge-balancing stage after every receive and ``clk_core`` pad,
       with one switching input per gate so that timing sees one arc, a
       per-corner spread budget with the assumed board edge rate (0.59 ns at
       slow, 0.26 ns at fast), and a skew table that counts rising and
       falling data apart.
     - per-port skew table at slow and fast, first placement run and first
       full sign-off run (planned)
   * - R2
     - Every output drives 10 pF, above ``max_capacitance`` of every output
       pad (2.1 pF for the 16 mA pad at slow, 6.5 pF at fast), so the
       capacitance and slew checks fail on all outputs.
     - high
     - Every output uses the 16 mA pad, whose tables reach 15 pF (the 4 mA
       tables stop at exactly 10 pF), and each outside pin is listed under
       ``[[timing.macro_pin]]`` with that reason.
     - electrical check, first full sign-off run (planned)
   * - R3
     - ``clk_core`` is high for about 5.55 ns inside the chip at slow, and
       ``tx_clk`` rises at the pin on ``clk_core``'s falling edge, so the
       DAQ's hold side shrinks to about 2.7 ns against 3.5 ns.
     - medium
     - The edge-balancing stage on the ``clk_core`` pad as well, and an
       output table that reports ``tx_clk``'s high and low times and the
       DAQ's margin on each side.
     - output skew table at slow and fast, first full sign-off run (planned)
   * - R4
     - A core sized from the depth-16 netlist reaches 53 to 54% once
       ``WINDOW_DEPTH`` moves to 20 or 24.
     - low
     - Set ``WINDOW_DEPTH`` first, synthesize again, then derive the core.
     - floorplan check in CI, utilization 52% (planned)
   * - R5
     - At full rate a record that arrives W/4 slots after entry A decides its
       veto of A, or A's number, in the cycle in which A leaves, so A goes out
       unvetoed, or is both sent and counted, or loses its number. It happens
       at every W that is a multiple of 4.
     - medium
     - A decision aimed at the entry being released is applied to the
       framer's copy, and the specification states which entries a record is
       compared with.
     - window pipeline model, ``test=window`` with pairs exactly W/4 slots
       apart at W = 40 and W = 64 (planned)
   * - R6
     - A board that restarts behind the others rejoins the merge. Each of its
       heads wins and is dropped as late, and the merge then waits on its
       empty queue while the other queues overflow.
     - high
     - A port whose last head failed the late check does not hold the merge
       while its queue is empty, until it delivers a record at or after the
       reference.
     - merge model, ``test=merge`` with a port returning behind (planned)
   * - R7
     - Lowering ``WINDOW_TIME`` from 64 to 48 under traffic makes an old and a
       new entry fall due in one slot, so one record is lost uncounted, and
       newer records leave ahead of older ones.
     - high
     - A new value takes effect only on an empty window, and the merger holds
       records until then.
     - window pipeline model, ``test=config`` writing ``WINDOW_TIME`` under
       full traffic (planned)
   * - R8
     - With a reference that resets to 0 and boards starting at
       0x9000_0000, every record compares as late. A returning port's late
       record can also pull the reference back, so that a later record passes.
     - high
     - A valid bit cleared by ``rst_n``, a reference that only moves forward,
       and status records flagged as timeless while the bit is clear.
     - merge model, ``test=random`` from random board times and across the
       wrap (planned)
   * - R9
     - A port reset discards 200 queued records and the port's counters
       without a count, and a reset bit that holds port 0 in reset can only be
       cleared through port 0.
     - medium
     - A self-clearing reset bit, the flushed records added to a per-port
       flush count, and every counter in the core domain, untouched by port
       resets.
     - ``test=port_reset``, each port in mid-traffic, with the accounting
       equations (planned)
   * - R10
     - On an idle link a status record fills every empty slot, so a lone
       record that reaches its head just after one starts waits up to 3
       cycles, and the latency varies from 7 + W to 10 + W.
     - high
     - Slots start in any cycle, and a status record starts only when no
       entry falls due within 4 cycles.
     - ``test=status_phase``, a lone record at each of the four phases of a
       status stream (planned)
   * - R11
     - A register write with data 0x40 beats heads at 0x1234_0000 and is
       dropped as late, and data 0x5000_0000 blocks port 0 until its queue
       overflows.
     - high
     - A configuration record is consumed at port 0's head, outside the
       minimum, the late check and the reference.
     - ``test=config`` with data of every top-bit pattern in mid-traffic
       (planned)
   * - R12
     - The merge loop takes 4 cycles a decision. With markers taking
       decisions, one idle board's markers and three busy ports exceed the
       capacity once the boards run 50 ppm fast and the core 50 ppm slow.
     - medium
     - Markers are absorbed into their port's floor at the read side and
       take no decision.
     - merge model, ``test=merge`` with one marker-only port, three full
       ports and offset clock rates (planned)
   * - R13
     - Readout neighbors come from one board at least 16 cycles apart, so with
       ``WINDOW_TIME`` at 8 the first leaves before the second is compared.
     - medium
     - The specification derives the smallest ``WINDOW_TIME`` from
       ``CROSSTALK_TIME``, the record time, the crossing jitter and the merge
       wait, and the register refuses a smaller value.
     - ``test=window`` at the smallest value with pairs at the crosstalk
       limit (planned)
   * - R14
     - The map SRAM powers up unknown, so pixel-enable and neighbor bits are
       random until port 0 has written all 1,024 words.
     - low
     - A sweep after ``rst_n`` writes the default into every word before the
       first lookup.
     - four-state simulation after reset, ``test=resets`` with pulses before
       any map write (planned)
   * - R15
     - In test mode only the synchronizers were bypassed, so port-reset and
       handshake flops could reset logic during shift.
     - low
     - In test mode every asynchronous reset comes from ``rst_n``.
     - scan shift simulation through every chain (planned)
   * - R16
     - A record whose last beat arrives less than three edges before the board
       stops its clock is neither written nor counted.
     - low
     - The partial record is counted as a frame error when the clock returns.
     - ``test=link_stop`` stopping a receive clock mid-record (planned)
   * - R17
     - Fillers only between supply pads leave gaps in which the pad ring's
       rails are open.
     - low
     - I/O fillers in every gap.
     - grid check and LVS, first full sign-off run (planned)
   * - R18
     - The kit has SRAM fast views only at -55 C, while the fast corner is
       ``fast_1p32V_m40C``.
     - low
     - None is possible in the design. The specification states that the
       fast corner uses the -55 C view.
     - corner listing of the first full sign-off run (planned)
   * - R19
     - After a long spell with only markers the reference stays at the last
       pulse (1000) while markers keep the links up. A pulse at 2^31 + 2000
       then compares as earlier than 1000, and every new pulse is dropped as
       late.
     - high
     - The reference also moves forward to the earliest head or floor of the
       ports in the merge.
     - merge model, ``test=merge`` with markers that step the board time past
       2^31 (planned)
   * - R20
     - Port 1 sends a marker at 0, then pulses without a gap. At 2^31 + 100
       its floor 0 compares as later, so port 0 releases its pulse at
       2^31 + 100 ahead of port 1's pulse at 2^31 + 90, which is then dropped
       as late.
     - high
     - Every record taken from a queue, pulse or marker, loads the floor.
     - merge model, ``test=merge`` with a busy port crossing 2^31 after one
       marker (planned)
   * - R21
     - The map sweep after reset overwrote early map writes: a write to word
       1000 consumed at cycle 40 is lost when the sweep reaches word 1000 at
       cycle 1000.
     - medium
     - Configuration records wait at port 0's head until the sweep ends.
     - ``test=config`` with a write to map word 1023 right after reset
       (planned)
   * - R22
     - The smallest ``WINDOW_TIME`` missed crosstalk when another pulse of the
       same board lies between the neighbors: with A, B and C within the
       crosstalk time, C reaches the window 32 cycles after A, past a bound
       built on one record time.
     - medium
     - The bound counts one record between the pair (``CROSSTALK_TIME`` +
       40), and released entries stay in the comparison until their storage
       is reused. A pair with two or more records between them may still be
       missed at full rate, as the specification states.
     - ``test=window`` with one record between the pair, and with two as the
       stated limit (planned)
   * - R23
     - Output time could go backwards after every link timed out: the valid
       bit cleared, and a returning board's held pulse at 3001 left after
       one at 5000.
     - high
     - Only ``rst_n`` clears the valid bit. The host resets when the boards
       restart their time, or after the links have been down for 2^31 ticks.
     - merge model, ``test=link_stop`` with all links timed out and a board
       returning behind (planned)
   * - R24
     - The port-reset flush count included markers and missed the pulses
       refused while the receive side was barred.
     - medium
     - The flush count takes only pulses and configuration records, both
       those drained from the queue and those refused.
     - ``test=port_reset`` with the accounting equations (planned)
