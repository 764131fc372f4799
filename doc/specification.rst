EVB specification
=================

The EVB is a four-port event builder and coincidence sorter for the readout
of a transition-edge-sensor array. Four front-end boards, each reading one
multiplexed column of the 1,024-pixel array, send time-stamped pulse records
over 4-bit DDR links with forwarded clocks. The chip writes each port's
records into its own SRAM queue on the board's clock, merges the four queues
in timestamp order on the 100 MHz core clock, looks up every pulse's pixel in
a map, and passes it through a window that vetoes crosstalk between readout
neighbors and numbers coincidences between physical neighbors. The result
leaves as one ordered stream of 64-bit records on a 16-bit SDR link with a
forwarded clock, and status records fill the link when it would be idle.

The chip is built flat on IHP SG13G2 as one level, ``evb``, with its own pad
ring. The RTL top ``evb_chip`` holds the pads and the edge-balancing stages,
and the core ``evb_core`` holds everything else. At about 27,000 standard
cells and nine SRAM macros a flat run takes minutes, and the receive logic
must sit at its pads anyway, so a partition edge would only add budgets.
One layout is signed off at two grades, with ``clk_core`` at 10 ns (100 MHz)
and at 9.0 ns (111 MHz), and carries spare cells and a design revision on
tie cells so that a later fix can be made in metal alone.

This document describes the chip as release 4.2 builds it (commit 6c573e4,
release run 033). Release 4.2 is release 4.1 (commit 22f6b51, release run
029) with the core ring's two lines 5 um apart (Power grid and IR drop). Its
netlist, floorplan, placement, scan chains and spare groups are release
4.1's, and its clock trees, repairs and wires were built again. Figures of
the netlist and the placement name run 029, and run 033 read them again
unchanged. Figures of the routed layout are run 033's unless another release
or run is named, and derived figures are derived here. The Change history at
the end says what each release changed and why.

Everything that can be seen at the pins (pins, record formats, registers,
the pixel map, status words and the outcome where requests meet) is given in
the EVB interface. This document gives the internal plan and the reasons
behind its rules. Where the two seem to differ, the EVB interface is the
contract and this document is corrected.

Records
-------

Every record is 64 bits and travels most significant nibble or beat first.
The bit tables are in the EVB interface, section Records. Inside the chip a
record keeps that layout from the deserializer to the output register, so no
unit reorders fields. The queue stores bits 63:32 in ``u_ram_hi`` and bits
31:0 in ``u_ram_lo`` at the same address.

Three facts about records shape the design:

* Timestamps count the boards' 10 ns ticks at every grade. They wrap at 2^32
  and are compared by serial-number arithmetic. A time in ticks and a delay
  in core cycles add directly only at the 10 ns grade. At 9.0 ns a tick is
  1.11 core cycles, so every sum of the two (the window reach below) is
  first taken to ns.
* A time marker carries only a time. It advances its port in the merge and
  never reaches the output.
* A configuration record (type 2 or 3, port 0 only) carries data where a
  pulse carries its timestamp, so it must never be ordered or late-checked by
  that field.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (module)
     - clock
     - job
     - planned cells
   * - ``evb_rx`` x4
     - rx_clkN
     - DDR capture at the pads, frame alignment, deserializer, parity and type
       check, queue write, error and overflow events
     - 1,200 each
   * - ``evb_queue`` x4
     - rx_clkN and clk_core
     - two 512x32 two-port SRAMs, Gray pointers with two-stage
       synchronizers, read side with the SRAM output register, two prefetch
       registers and the head, port reset drain and handshake
     - 1,300 each
   * - ``evb_merger``
     - clk_core
     - four-way timestamp minimum, floors, time reference, marker and
       configuration consumption, late and disabled-port drops, link timeout
     - 3,000
   * - ``evb_config``
     - clk_core
     - decodes configuration records, checks ranges, writes registers and
       the map
     - 2,000
   * - ``evb_map``
     - clk_core
     - 1024x32 single-port map SRAM, reset sweep, lookup by channel
     - 600
   * - ``evb_window``, ``evb_window_entry`` x ``WINDOW_DEPTH``
     - clk_core
     - broadcast, per-entry compare, gather, veto, coincidence numbering,
       timed release
     - 1,400 plus 600 an entry
   * - ``evb_framer``, ``evb_status``
     - clk_core
     - four-beat output, status records, counters, status pins
     - 3,800
   * - ``evb_clocks`` and the cell wrappers
     - all
     - clock muxes, reset synchronizers, clock gates, tx_clk driver
     - 600

The planned counts add to 31,000 cells with ``WINDOW_DEPTH`` at 16. The
depth is the sizing parameter. It may lie between 12 and 24, moves the count
by about 600 cells an entry, and changes only the coincidence reach. The
first synthesis (run 001) gave 22,422 standard cells at depth 16 and 26,991
at depth 24, about 570 cells an entry. Depth 24 comes nearest to 31,000
within the allowed range, so ``WINDOW_DEPTH`` is 24, and the core is derived
from the depth-24 netlist (see Floorplan). The count stays about 4,000 cells
under the plan because ``evb_config`` (249 cells against 2,000) and the
receive front ends (180 cells each against 1,200) came out far smaller than
planned. Nothing was added to make up the difference. Release 4.2's netlist,
which is release 4.1's, has 27,044 cells, 25,501 of them logic cells (runs
029 and 033).

At full rate the window takes one record a slot of 40 ns, so its 24 entries
span 960 ns, and ``WINDOW_TIME`` can be set up to 4 x 24 = 96 core cycles.

Apart from the pads in ``evb_chip`` and the lockup latches that scan
insertion adds, kit cells are used only behind wrappers: ``evb_queue_ram``
and ``evb_map_ram`` for the SRAMs, ``evb_sync`` for every two-stage
synchronizer, ``evb_reset_sync`` for the reset synchronizers,
``evb_clock_gate`` (``sg13g2_slgcp_1``), ``evb_clock_mux``,
``evb_clock_inv``, ``evb_edge_balance`` and ``evb_revision`` (the tie cells
of the design revision).

evb_rx
~~~~~~

Each port captures its nibbles in flops next to its pads, four data bits and
the frame bit on each edge of ``rx_clkN``. The falling-edge nibble is taken
into the rising-edge domain at the next rising edge, so from there on the
port works on one byte a cycle. A shift register collects the eight bytes
of a record, aligned by the frame bit on the first nibble. It shifts every
cycle and is eight bits longer than a record, so the record stays whole in
the cycle after it completes while the next one shifts in. The frame
errors are those of the EVB interface, Receive links.

Once a record is complete, its parity and type are checked in one register
stage and it is written to both queue SRAMs in the next cycle. Errors,
overflows and refused records cross to the core as small Gray counters
through an ``evb_sync``, so every counter sits in the core domain.
A marker that finds the queue full is dropped without a count, because a
later marker carries the same information.

evb_queue
~~~~~~~~~

The queue holds 512 records in two ``RM_IHPSG13_2P_512x32_c2_bm_bist``
macros. Port A writes on ``rx_clkN`` and port B reads on ``clk_core``. The
write pointer and the pop pointer are 10-bit binary counters with Gray
copies, and each Gray copy crosses to the other side through an
``evb_sync``. The core side keeps a third pointer for its SRAM reads. The
write side sees the queue full at 512 records by its synchronized pop
pointer, so it can only under-estimate free space. The BIST inputs of every
SRAM are tied off with ``BIST_EN`` low, and ``A_DLY`` and ``B_DLY`` are tied
high as the datasheet requires, so the chip has no memory test.

The read side keeps the oldest record in the head register and reads up to
two more ahead into two prefetch registers. The SRAM output is registered
beside the macro with no logic in front of the register, and from there each
record goes to the first free place of head, first prefetch and second
prefetch. A pop moves every held record one place towards the head, so the
head shows a new record in the next cycle. The SRAM read and its output
register take two cycles, so a pop every cycle needs both prefetch registers.
A read is issued only when its data will find a free register, counting the
reads still in flight. The 512 records of a full queue include those held in
the registers, because the pop pointer, not the read pointer, goes back to
the write side.

The output ``head_fresh`` is a register that is high in the cycle after the
queue has loaded its head register. The merger's copy of the head loads on
it alone (see Scan and clock gating).

The port reset handshake also lives here (see Resets).

evb_merger
~~~~~~~~~~

The merger compares one key for each port: the head's timestamp when the
head holds a pulse, or the port's floor when the queue is empty or the head
holds a configuration record. It registers the four keys together with the
six pairwise serial-number compares made from them, and in the next cycle
selects the winner, applies the late check and drives the winner's channel
onto the map address.
The pop goes back to the winning port, whose head refills from prefetch,
reaches the merger input registers and is compared again. That loop takes 4
cycles, so the merger makes at most one decision every 4 cycles, which is the
window's slot. A decision can start in any cycle once the previous one has
ended, so a lone record never waits for a slot boundary.

The merger's input registers take markers and the pulses of a disabled port
as soon as they arrive, so neither uses a merge decision (see Merge rules).
The copy of a head that was just taken is dropped for one cycle while the
head refills, so this runs at one record every two cycles, eight times a
board's full rate.

The merger also keeps the time reference, the floors and a timeout counter
for each port, and hands configuration records to ``evb_config``. A port
that was in the merge in the last cycle (``port_active``, which also drives
``stat_link``) and is timed out now has just timed out, so
``timeout_inc = port_active & timed_out`` is high for exactly that cycle. A
port reset or a disable takes the port out of ``port_active`` before
``timed_out`` can rise, so neither reaches it.

evb_config
~~~~~~~~~~

``evb_config`` takes a configuration record from the merger, checks the
address and the value range given in the EVB interface, Registers, and either
writes or refuses it and counts it. Range checks use the last value written to
each register, including a ``WINDOW_TIME`` that is still waiting for the
window to empty. A map write goes to ``evb_map`` in the cycle in which the
merger consumes the record. That is always a cycle without a release, so a map
write never meets a lookup. ``PORT_RESET`` bits start one port reset each and
clear themselves.

evb_map
~~~~~~~

``evb_map`` holds one ``RM_IHPSG13_1P_1024x32_c2_bm_bist``. Lookups and
configuration writes share its single port. The winner's channel is applied
to the address in cycle 2, the macro reads in cycle 3, and the word is in the
register beside the macro in cycle 4 (see Core latency).
After ``rst_n`` a sweep writes the default word of the EVB interface, Pixel
map, into all 1,024 words, one a core cycle, because the SRAM powers up with
unknown contents. No lookup is made and no configuration record is consumed
before the sweep has finished.

evb_window and evb_window_entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW_DEPTH`` entries written in turn as a ring. The
record sits in a broadcast register beside the map word (cycle 4), and every
entry registers its compare flags against it. In cycle 5 the window gathers
the flags, decides veto and coincidence, and writes the record into the next
entry with its release time on a free-running cycle counter. The oldest entry
leaves when the counter reaches its time, so every entry goes to the framer
exactly ``WINDOW_TIME`` cycles after it was written. Entries are
written at most once a slot, so releases are also at most one a slot and the
framer needs no back-pressure.

evb_framer and evb_status
~~~~~~~~~~~~~~~~~~~~~~~~~

The framer copies a released entry into its send register and sends it as four
16-bit beats through the output register. When no entry falls due within the
next 4 cycles it sends a status record instead, cycling through the 40 status
words of the EVB interface, Status records. A veto that reaches the framer's
copy in the release cycle cancels the load, and a status record takes that
slot, so the link does not go idle for it. ``evb_status`` holds the counters,
the sticky flags and the status pins.

``stat_error`` is set by a receive error (parity, frame or format), a refused
configuration write and a link time-out. The status block registers the OR
of the four ports' ``timeout_inc`` once (``timeout_seen``), as it registers
every count request, and takes it into ``stat_error`` beside the receive
errors. ``timeout_seen`` therefore sets ``stat_error`` at the same edge at
which ``stat_link`` falls, two edges after the time-out, and a
``FLAG_CLEAR`` of that cycle loses against it as against any other error.

``stat_drop`` is set only by a record dropped for a full queue (the count
requests of status word 9 + 8N) and by a late pulse (status word 13 + 8N),
on any port. Crosstalk vetoes and masked pixels are counted in their own
words but leave the flag alone, because they occur within the first second
of a TES run and would make the flag useless to the DAQ as an alarm for lost
data. Its next state is the OR of those eight words' registered count
requests (``count_inc``) and the hold term ``stat_drop & !flag_clear``. The
windows of both flags at the pins, and the design revisions that follow each
rule, are given in the EVB interface (Status pins, Link time-out flag
(revision 1) and Drop flag).

evb_revision
~~~~~~~~~~~~

Status word 0 carries the design revision in bits 15:10, so that DAQ
software can tell which rules for ``stat_error`` and ``stat_drop`` a chip
follows. Releases 4.1 and 4.2 read 3. ``evb_revision`` holds a tie-high cell
(``u_high``, ``sg13g2_tiehi``) and a tie-low cell (``u_low``,
``sg13g2_tielo``) for each of the six bits, and each bit reads one of its two
cells as the package constant ``DESIGN_REVISION`` selects. The constant is 3
unless the define ``EVB_DESIGN_REVISION`` sets another value, as the
reference netlist and the bench of a metal revision do.

The cells are instantiated rather than inferred so that a net from a cell
carries each bit. A constant would be folded into the status multiplexer,
and metal could not change it. Synthesis keeps the twelve cells because
their masters are on the flow's keep list (``SYNTH_KEEP_MASTERS``), which
marks them dont_touch as it does the pads and clock gates. The ties reach
status word 0 through the status multiplexer and the framer's send register,
with no flop of their own, so the first status record after ``rst_n``
already carries the revision. How the layout places the partners and how a
bit is re-tied is described in Spare cells, Revision ties.

evb_clocks
~~~~~~~~~~

``evb_clocks`` holds the four receive clock muxes, one reset synchronizer per
clock domain, and the test controls that select the clock and reset sources in
shift mode (see Clocks and modes). The tx_clk driver is an
``evb_clock_inv`` in ``evb_core``, on the output register's clock branch
(see Clock trees).

Latency and throughput
----------------------

Receive latency
~~~~~~~~~~~~~~~

The limit is 6 ``rx_clkN`` cycles from the last input beat to the queue
write. The plan takes 3, and the latency probe bench (``scripts/latency.py``)
measured 3 on the RTL (runs 007 and 029). It counts whole receive cycles, and
the write edge comes 2.5 cycles after the falling edge that takes the last
nibble.

.. list-table::
   :header-rows: 1

   * - rx_clk edge
     - stage
   * - 0 (falling)
     - last nibble in the falling-edge capture flops
   * - 1
     - last byte in the deserializer, record complete
   * - 2
     - parity, type and reserved-bit checks registered
   * - 3
     - both SRAM halves written, write pointer and its Gray copy advanced

The Gray pointer then needs two or three core cycles to cross, one to be
converted, one for the SRAM read and one for its output register, and the
head loads on the next edge, so a record reaches an empty port's head 6 to 7
core cycles after its write. That crossing lies outside
both latency limits, but its variation between two records of one board
enters the ``WINDOW_TIME`` bound below as crossing jitter.

Core latency
~~~~~~~~~~~~

The limit is 8 core cycles plus ``WINDOW_TIME`` (W) from the queue head to
the first output beat. The RTL takes 7 + W, and the latency probe bench
measured 71 core cycles at a ``WINDOW_TIME`` of 64, on the 24 lone pulses of
the ``status_phase`` case (runs 007 and 029). The table gives the cycle in
which each register holds the record.

.. list-table::
   :header-rows: 1

   * - core cycle
     - stage
   * - 0
     - the port's head register holds a valid record
   * - 1
     - merger input registers, after the transport from the port's channel
   * - 2
     - keys and six pairwise timestamp compares registered, winner selected,
       late check, channel applied to the map SRAM address
   * - 3
     - record in the merger output register, map SRAM read
   * - 4
     - map word in its register beside the macro, record in the broadcast
       register, every entry compares
   * - 5
     - compare flags registered, gather, veto and coincidence decided, record
       written with its release time
   * - 5 + W
     - entry released into the framer
   * - 6 + W
     - record in the framer's send register
   * - 7 + W
     - first beat in the output register

The SRAM read times set the register placement. At the slow corner the
queue macro gives data 6.62 ns after its clock and the map macro 7.32 ns
(kit datasheets), which leaves no room for logic in the same 10 ns cycle, so
both outputs are registered beside their macros. The spare cycle (8 + W
against 7 + W) was kept for one added stage where the routed design might
need it. It was not needed. The worst register-to-register setup path at
slow had 0.71 ns to spare on routed wires at 10 ns (run 005), and on release
4.2's layout it has +1.187 ns at 10 ns and +0.187 ns at 9.0 ns, from a
merger head copy to a pairwise compare (run 033). The RTL therefore keeps
7 + W. The DAQ aligns records at a fixed offset, so the latency must never
vary with load. That is why a status record never
delays an event record (see Status records).

Throughput
~~~~~~~~~~

A board at full rate sends one record every 8 ``rx_clkN`` cycles (160 ns,
16 core cycles). Four such boards give one record every 4 core cycles, which
is 25 M records/s. Every stage of the core runs at that rate: the merger
makes one decision every 4 cycles, the window takes one record a slot, and
the output link carries four 16-bit beats a record at 100 MHz. The figure is
the sum over the ports, so one port alone can never use more than a quarter
of it.

Marker absorption takes no decision. A port whose board is idle sends
markers, which the merger's input registers absorb into the floor at one
every two cycles, so the markers themselves use no merge capacity. The idle
board can still cost the busy ones records. Its floor holds every later
pulse of the other ports until its next record arrives (see Order), and a
busy port's 512 places fill in 81.92 us at full rate. With markers 0.95 ms
apart, each of three busy ports would receive about 5,937 records between two
markers and drop about 5,425 of them as full-queue drops. That is why the
boards keep to the record gap derived in Merge rules, Record gap.

Note that at 100 MHz the output link's capacity is exactly the sum of four
boards at full rate on nominal clocks. A board oscillator that runs faster than the
core clock by 100 ppm sends that much more than the output can carry, so a
port held at full rate without a gap will fill its 512-record queue after
about 0.8 s and then count overflows. Real traffic has gaps and markers, and
the queues absorb the difference. The sustained testbench run
(``test=workload``) drives all four ports at full rate on nominal clocks and
must report ``FIGURE cycles_per_record`` of 4.0 or less. It reported 4.0 on
the RTL in runs 007 and 008, and 4.0 at both grades in run 029 (at 9.0 ns on
a backlog, see Grades).

Merge rules
-----------

The rules themselves are in the EVB interface, Merge rules. This section
gives the reason for each and how the merger carries it out.

Order
~~~~~

A pulse is released when its timestamp is not after any other port's key in
the merge. Each board sends in timestamp order, so a port's key is a lower
bound on everything that port will still deliver. That is why an empty port
with no floor holds the merge: nothing is known about its next record. Equal
timestamps at the heads of several ports go in port order.

Floors
~~~~~~

Every pulse or marker that the merger takes from a queue loads that port's
floor, whether it is released, dropped as late, dropped by a disabled port
or absorbed as a marker. A floor loaded only by markers would go stale on a
busy port. For example, port 1 sends a marker at 0 and then pulses
without a gap. Once the other ports reach 2^31 + 100, the old floor 0 compares
as later than them, so the merger releases port 0's pulse at 2^31 + 100 while
port 1's pulse at 2^31 + 90 is still on its way, and that pulse is then
dropped as late. With every record loading the floor, the floor is never
older than the port's last record.

Records flushed by a port reset are drained inside the queue and never reach
the merger, so they do not load the floor. A port reset and a time-out both
leave the floor as it was. A kept floor does no harm, because a floor before
the reference holds nothing (see Late records and ports that are behind),
and a rejoining port always has a record at its head, which loads the floor
again once it is taken. Clearing the floor instead would let a returning
port 0 whose first record is a configuration record hold the merge, with no
key at all, until it timed out again. The merge model keeps the floor at a
time-out and at a port reset, as the RTL does (Protocol models, Merge
model).

Time reference
~~~~~~~~~~~~~~

The reference is the latest time released, with a valid bit. Only ``rst_n``
clears the valid bit. While it is clear, the first pulse released sets the
reference without a late check, so boards may start at any time. Once valid,
the reference moves only forward, to the released pulse or, in every cycle
in which nothing is released, to the earliest key over the ports in the merge
when that is later.
Without that forward move, a long spell of markers would leave the reference
at the last pulse (say 1000) while the boards' time runs on, and a pulse at
2^31 + 2000 would then compare as earlier than 1000 and be dropped as late.
The earliest key never passes a record still to come from a port in the
merge, so the move costs nothing.

Only ``rst_n`` clears the valid bit, because clearing it when every link
times out would let output time go backwards: with the reference at 5000, all
links down and a board returning with a held pulse at 3001, that pulse would
set a new reference and leave after 5000. The host must apply ``rst_n``
instead when the boards restart their time base, or after all links have been
down for more than 2^31 ticks (about 21 s), since the serial-number compare
can no longer tell earlier from later after that.

Late records and ports that are behind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse before a valid reference would break the output order, so it is
dropped and counted as late. This happens to a board that returns behind the
others after a time-out or a port reset. Its port is then behind, and it does
not hold the merge while its queue is empty, until it delivers a record or
marker at or after the reference. Without that rule each of its late heads
would win, be dropped, and leave the merge waiting on its empty queue while
the other queues overflow. A late drop uses one decision and no window slot.

The merger keeps no behind flag. A late pulse loads the floor with its own
timestamp, and an empty port takes part through its floor only while that
floor is not before the reference. In every cycle the merger marks a port's
key as stale when the key is a floor before the reference, and a stale port
neither holds a release nor counts in the forward move of the reference. A
floor equal to the reference still holds the merge.

Two rules from the merge model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge model (Protocol models, Merge model) gave two counterexamples
against the first reading of the merge rules. Its traces are in Protocol
models, Counterexamples, and both fixes are now rules of the EVB interface,
Merge rules.

* An empty port takes part through its floor only while the floor is not
  before the reference. Under the first reading a port was behind only after
  it dropped a late pulse. A board that came back from a time-out with a
  marker one tick before the reference was therefore not behind, and its
  floor held the pulses waiting at the reference on the other ports until it
  timed out again. A board that kept sending old markers could stall the
  merge for up to ``LINK_TIMEOUT`` each time.
* While a configuration record is at port 0's head, port 0 holds the merge by
  its floor. If the record took port 0 out of the merge instead, another port
  could release a pulse later than port 0's floor and move the reference past
  it. Port 0's next pulse, queued behind the record, would then be dropped as
  late although port 0 never left the merge.

Link timeout
~~~~~~~~~~~~

A port whose queue stays empty for ``LINK_TIMEOUT`` core cycles is timed out
and leaves the merge, so a board that stops cannot stop the other three. It
rejoins as soon as its queue holds a record, and keeps its floor meanwhile
(see Floors). The time-out is the bound for liveness only. A board that keeps
the record gap (below) sends far more often than the host's ``LINK_TIMEOUT``
of 1.0 ms at either grade, so a live board never times out, and the time-out
only decides how long a stopped board holds the merge. The window of the
time-out at the pins is in the EVB interface, Link time-out flag (revision
1). A time-out
also sets ``stat_error`` (see evb_framer and evb_status).

Record gap
~~~~~~~~~~

Every board must start each record, pulse or marker, at most 81.5 us of board
time after the timestamp of its previous record. For a board that stamps each
marker with the time of its first nibble, that is 81.5 us between the starts
of two markers. The rule is the same at both grades, and a board that breaks
it costs the other ports records, counted as full-queue drops.

The bound comes from one quiet board Q and three busy ones. Once Q's last
record, with timestamp s, has been taken, Q's floor holds every pulse after s
on the other ports until Q's next record, which starts at s + G, reaches the
merger. A busy board B sends one record every 160 ns, and in the worst case
each pulse is stamped with its own start, so B's first held pulse can start
at s. Its 513th held pulse starts at s + 81.92 us, and it is written into the
queue 200 ns after its start (last nibble at 150 ns, write 2.5 board cycles
later), just as Q's record is. B loses nothing if, by that write, one of its
held records has been popped and the pop pointer has crossed back. From the
write of Q's record that takes at most:

.. list-table:: Q's record to the first pop seen by B's receive side
   :header-rows: 1

   * - step
     - worst case
   * - write pointer crossing (3 cycles), conversion, SRAM read, output
       register and head load
     - 7 core cycles
   * - merger input register, keys and compares, decision and pop
       register, for the first of the three busy ports
     - 3 core cycles
   * - two more decisions, when B is popped third
     - 8 core cycles
   * - pop pointer to B's receive side: phase, two-stage synchronizer with
       one cycle for metastability, conversion, and the write that uses it
     - 5 board cycles (100 ns)
   * - oscillator tolerance, 100 ppm on each of Q and B over 81.92 us
     - 16 ns

So G may be at most 81.92 us - 18 T - 116 ns for a core period T, which is
81.62 us at 10 ns and 81.64 us at 9.0 ns. The rule takes 81.5 us at both
grades, so a board needs no knowledge of the grade, and it leaves 124 ns at
10 ns, most of a record time.

The bound holds from one gap to the next only if the backlog drains inside
it. When Q's record arrives, the three busy queues hold up to 3 x 512 records
that are not after Q's new floor. The merger releases them at one a slot, in
3 x 512 x 40 ns = 61.4 us at 10 ns (55.3 us at 9.0 ns), so they have all left
well before the next 512 records have arrived 81.92 us later, and every gap
starts with only the records that Q's floor holds.

Above the rule the outcome soon becomes certain. At G = 82.0 us, B's first
held pulse starts by s + 170 ns (one tick after s, plus a record time), so
its 513th is written by s + 82.29 us, while the first pop can reach any
receive side only 6 + 3 core cycles and 60 ns after Q's write at s + 82.2
us. Between 81.5 and 82.0 us either outcome is allowed, since the crossings'
timing decides it. The model test ``test_record_gap_band`` runs three busy
ports against a quiet board that sends markers or pulses at both edges of
that band at both grades. A board that sends one pulse every 200 us, which
the time-out allows, costs each busy port about 738 of its 1,250 records per
gap (``test_pulse_every_200_us_overflows_busy_ports``).

Disabled ports
~~~~~~~~~~~~~~

A disabled port's pulses are taken at the merger's input registers, one
every two cycles, and counted. The port holds no merge and uses no decision.

Configuration records
~~~~~~~~~~~~~~~~~~~~~

A configuration record at port 0's head is consumed in the first cycle in
which the merger releases nothing. It takes no part in the minimum or the
late check, and leaves the floor and the reference alone, because its top 32
bits are data. A write with data 0x40 would otherwise beat heads at
0x1234_0000 and then be dropped as late, and data 0x5000_0000 would block
port 0 until its queue overflowed. While a configuration record waits at the
head, port 0's key is its floor, and port 0 holds the merge by it (see Two
rules from the merge model).

After ``rst_n`` configuration records wait at port 0's head until the map
sweep has finished. Otherwise a map write consumed early (say to word 1000 at
cycle 40) would be overwritten when the sweep reaches word 1000 at cycle
1000.

Window rules
------------

The rules are in the EVB interface, Window rules. This section gives the
reasons and the bound on ``WINDOW_TIME``.

Which entries a record meets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record entering the window is compared with every entry whose release comes
after its gather cycle, and with released entries whose storage has not yet
been reused. The ring writes one entry a slot, so released entries stay
comparable for ``4 x WINDOW_DEPTH - WINDOW_TIME`` cycles at full rate and
longer at lower rates. A released entry has already been sent, so it can
veto only the newer pulse and takes no part in coincidences.

Readout-neighbor veto
~~~~~~~~~~~~~~~~~~~~~

Crosstalk appears on the pixel that shares a readout line, with a smaller
height and within ``CROSSTALK_TIME``. The smaller pulse of such a pair is
vetoed, and with equal heights the newer one, so the outcome never depends on
arrival order within a slot. A vetoed pulse is never sent and is counted
once.

Coincidence numbering
~~~~~~~~~~~~~~~~~~~~~

A photon that spreads over neighboring pixels gives pulses with nearby
coordinates and times. The new pulse takes the number of the oldest matching
entry that has one, so a growing cluster keeps one number. Otherwise it takes
the next value of a counter that runs from 1 to 15, wrapping and skipping 0
(an older cluster in the window may hold the same number), and gives it to the
matching entries still in the window. The DAQ tells clusters apart by time.

Timed release and the release-versus-update case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each entry leaves exactly ``WINDOW_TIME`` cycles after it was written, so the
latency is fixed. At full rate, a record that arrives W/4 slots after entry A
decides its veto of A, or A's number, in the cycle in which A goes to the
framer. That happens at every W that is a multiple of 4. The decision is then
applied to the framer's copy, so A leaves vetoed (not sent, counted once) or
with its number, never both sent and counted.

Changing WINDOW_TIME
~~~~~~~~~~~~~~~~~~~~

A new ``WINDOW_TIME`` applies only once the window is empty. The merger
releases nothing after the write until the last entry under the old value has
left. Lowering the value in traffic would otherwise make an old and a new
entry fall due in one slot, losing one of them uncounted, and release newer
records ahead of older ones.

Smallest WINDOW_TIME
~~~~~~~~~~~~~~~~~~~~

Readout neighbors are read by the same board, so their records reach the
window at least one record time (160 ns, 8 board clock cycles) apart, and
further apart when other pulses of that board come between them. The window
must still hold the first when the second arrives. We size it for one record of the same board
between the two. Take pulses A, B and C on one board, A and C readout
neighbors with C at most ``CROSSTALK_TIME`` ticks after A. The board sends
each record once its pulse is seen and the link is free, so C's record starts
at most ``CROSSTALK_TIME`` plus two record times after A's. Adding the
crossing jitter between the two records and the merge wait of C at its head,
C reaches the window at most this long after A. The first two terms are
board time and the last two core cycles of period T:

.. list-table::
   :header-rows: 1

   * - term
     - time
     - at 10 ns
     - at 9.0 ns
   * - pulse time between A and C (X = ``CROSSTALK_TIME``)
     - 10 X ns
     - X cycles
     - 1.11 X cycles
   * - two record times (A's record, then B's, ahead of C's)
     - 320 ns
     - 32 cycles
     - 35.6 cycles
   * - crossing jitter (synchronizer sampling and write phase)
     - 4 T
     - 4 cycles
     - 4 cycles
   * - merge wait (one decision)
     - 4 T
     - 4 cycles
     - 4 cycles

A stays in the window for ``WINDOW_TIME`` (W) cycles, so the reach holds when
W T ≥ 10 X + 320 + 8 T. That gives the rule of each grade:

* smallest ``WINDOW_TIME``: ceil((10 X + 320) / T) + 8
* largest ``CROSSTALK_TIME``: floor((T (W - 8) - 320) / 10)

At 10 ns the two reduce to W ≥ X + 40, which the register enforces: it
refuses a ``WINDOW_TIME`` below ``CROSSTALK_TIME`` + 40 and a
``CROSSTALK_TIME`` above ``WINDOW_TIME`` - 40. The same netlist serves the
9.0 ns grade, where the register's check is too weak and the host applies
the rule itself. There the floor for ``CROSSTALK_TIME`` 8 is
ceil(400 / 9) + 8 = 53 cycles (477 ns against 472 ns of reach), where the
register's 48 cycles would hold A for only 432 ns, and the largest
``CROSSTALK_TIME`` is 47 at ``WINDOW_TIME`` 96 and 18 at 64. The EVB
interface, 111 MHz grade, gives the values that the host writes.

With the reset values (``CROSSTALK_TIME`` 8, ``WINDOW_TIME`` 64) the margin
is 160 ns (16 cycles) at 10 ns and 104 ns (11.6 cycles) at 9.0 ns. The
largest ``WINDOW_TIME`` is 96 at depth 24, so the largest ``CROSSTALK_TIME``
is 96 - 40 = 56 ticks at 10 ns and 47 ticks at 9.0 ns.

At the smallest ``WINDOW_TIME`` this gives full reach for a neighbor pair
with at most one record of the same board between them, at any rate. It does
not cover two or more such records between them at full rate. With A, B1, B2
and C on one board within the crosstalk time, C can arrive three record times
(48 cycles at 10 ns) plus jitter after A. By then A has been released,
because the window keeps a record only ``WINDOW_TIME`` cycles. A may still be compared while its storage
is not reused, but only to veto C, so the pair is missed whenever A is the
smaller pulse. At lower rates the storage lasts longer and the released entry
still catches C when C is the smaller.

Every record time (16 cycles at 10 ns, 17.8 at 9.0 ns) of ``WINDOW_TIME``
above the smallest value adds one more record of reach. With k records of
the same board between the pair, full reach needs W T ≥ 10 X + 160 (k + 1) +
8 T, which at 10 ns is ``CROSSTALK_TIME`` + 16 (k + 1) + 8. With
``CROSSTALK_TIME`` at 8 that is two records between the pair at the reset
value of 64, and four at the largest value of 96, at 10 ns. At 9.0 ns it is
one record at 64 and three at 96.

Status records
--------------

The framer starts a status record only when no window entry falls due within
the next 4 cycles, so an event record is never delayed and the latency stays
fixed. Without that condition a lone record reaching its head just after a
status record started would wait up to 3 cycles.

A status record's time is the timestamp of the oldest record between the
merger and the framer, whether it is still in cycles 3 to 5 of the pipeline
or waiting in the window for its release. When there is none, the time is the
reference. Every later output is at or after either, so output timestamps
never decrease. While the reference is not valid, the time is zero and bit 2
is set. The status words are listed in the EVB interface, Status records.
Word 0 carries the design revision in bits 15:10 (see evb_revision).

Drop accounting
---------------

Every pulse that a board sends either leaves as an event record or is counted
in exactly one counter. The testbench checks the following equations on the
status words once traffic has stopped and the EVB is idle (queues, pipeline
and window empty). Counters wrap at 2^16, so every sum is compared modulo
2^16. Status word indices are those of the EVB interface, Status records.

For each port N, with S(N) the pulses that board N sent after the port's
receive side was ready, and ``w[8+8N]`` counting the pulses that the read
side hands to the merger or drops for a disabled port (flushed pulses are
counted only in ``w[15+8N]``):

.. code-block:: text

   S(N) = w[8+8N] + P(N)

where P(N) is the pulses among the records counted in ``w[9+8N]`` (full
queue), ``w[10+8N]`` (parity), ``w[11+8N]`` (frame), ``w[12+8N]`` (format)
and ``w[15+8N]`` (flush). The testbench knows P(N) because it makes every
error and overflow itself. A run that puts errors only on pulses and sends no
configuration record during overflow or a port reset has P(N) equal to the
sum of those five counters.

For the chip, every pulse taken from a queue is released or dropped there:

.. code-block:: text

   sum over N of ( w[8+8N] - w[13+8N] - w[14+8N] ) = w[1] + w[2] + w[3]

that is, event records sent, vetoed pulses and pulses dropped for a disabled
pixel. ``w[14+8N]`` counts pulses of a disabled port, which are taken from
the queue and so are part of ``w[8+8N]``. Markers appear in no counter, and
configuration records appear in ``w[5]`` or ``w[6]`` when consumed.

Resets
------

There are two resets: ``rst_n`` for the whole chip and a port reset for one
port. No clock domain is reset alone in any other way. The tx_clk output has
no reset of its own, since it is the inverted core clock.

rst_n
~~~~~

``rst_n`` is asserted asynchronously into every flop and released through one
``evb_reset_sync`` in each clock domain (core and each ``rx_clkN``). It clears
every register, counter, pointer and floor, the time reference and its
valid bit, and it starts the map sweep. The SRAMs are not reset. The queue
SRAM enables are low during reset and the pointers make the queues empty.
The map sweep is already active while reset is held, so the map SRAM writes
word 0 until the release and then rewrites every word.

The minimum length is 1 us, which is 100 core cycles and 50 cycles of every
receive clock that runs. Every flop clears at assertion, so the length is set
by what has to settle while reset is held: an SRAM access in flight when
reset arrives completes at the next edge of its clock, and each two-stage
synchronizer and reset synchronizer is cleared at once. 1 us covers each of
these many times over at every clock. Note that nothing filters the pin, so
a glitch on ``rst_n`` starts a reset.

The domains leave reset in any order. Each receive side waits until it sees,
through an ``evb_sync``, that the core side of its queue is out of reset, and
only then accepts a record. A record that begins before that is never
written. It is counted nowhere if it ends before the receive side is ready,
and as one frame error if the first real record cuts it short after that
(a board that sends during the reset, for example). The
receive side is ready at most 6 receive cycles after ``rst_n`` rises (two to
release its own synchronizer, one for the core side to leave reset, and three
to bring that across). Accounting starts with the first record that begins
after that, and the first such record is accepted whole. A receive clock that
is stopped while ``rst_n`` is released leaves its port in reset, and so empty,
until the clock runs.

After release the core needs 1,024 cycles for the map sweep, and only then
does it release pulses and consume configuration records.

Port reset
~~~~~~~~~~

A write of 1 to ``PORT_RESET`` bit N starts one reset of port N, and the bit
clears itself, so port 0 can reset itself without locking itself out. The
port reset covers the receive side (``rx_clkN`` domain) and the read side of
queue N, because the two share the queue pointers. It leaves every counter,
the floor, the reference and the other ports alone. The sequence is:

1. The core side leaves the merge (``stat_link[N]`` low), starts to drain
   the queue and sends a request across to the receive side. A pop in the
   cycle in which the reset starts still goes to the merger.
2. From the cycle in which the receive side sees the request it writes
   nothing. Every record completed from then on is refused, including one
   that was being received when the request arrived, and each refused pulse
   or configuration record is counted through the refused event that crosses
   to the core. Markers are not counted. The receive side acknowledges in
   the next cycle.
3. Meanwhile the core side takes the queue from the head, one record a cycle,
   through the prefetch registers and the SRAM output register, and counts
   each pulse and configuration record among them. It also takes the records
   written before the receive side saw the request. Once the acknowledge is
   seen and the queue is empty, the core side clears its pointers and drops
   the request.
4. The receive side sees the request fall, clears its write pointer and drops
   the acknowledge. It writes again once its copy of the pop pointer also
   reads zero, because a Gray pointer that jumps to zero may pass through
   other values on the way.
5. The core side ends the port reset when it sees the acknowledge fall. The
   port rejoins the merge like a port returning from a time-out, as soon as
   its queue holds a record.

Refused and drained records both go to the flush count ``w[15+8N]``, so the
count is the same whichever path a record takes. The core side sees the
acknowledge two cycles later than its synchronizer gives it. We delay it so
that the write pointer, which stopped one receive cycle before the
acknowledge rose, has passed its own synchronizer and conversion register by
then.

A port reset takes at most 560 core cycles plus 8 receive cycles. The longest
case is a full queue:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
     - receive cycles
   * - from the reset bit to the first drain pop
     - 1
     -
   * - drain, 512 records one a cycle
     - 512
     -
   * - end of the drain, core pointers cleared
     - 1
     -
   * - request fall across the synchronizer
     -
     - 3
   * - write pointer cleared, acknowledge falls
     -
     - 2
   * - acknowledge fall across the synchronizer and the two delay stages
     - 5
     -
   * - end of the port reset
     - 1
     -
   * - total
     - 520
     - 5

That is 530 core cycles with a 50 MHz receive clock, so the limit of 560
core cycles plus 8 receive cycles leaves 30 core and 3 receive cycles of
margin. The request's rise and
its acknowledge (about 4 receive cycles and 5 core cycles) overlap the drain,
so they lengthen the reset only when the queue is nearly empty, and it is
then far shorter. A unit simulation of the queue on the simulator, outside
the committed testbench, measured 526 core cycles for a port reset of a full
queue. A testbench must hold ``rst_n`` inactive for at least the stated limit
to see the port back. A second write to a port still in reset does nothing.
When a pop and the reset meet on the same head, the pop wins and the pulse
is not flushed. A pulse already past the head is not affected.

A board that stops its clock leaves its port empty, and the port times out.
The deserializer keeps a partial record and adds every nibble that follows,
so the board must start its next record on the first rising edge after the
clock returns, and the partial record is then counted as a frame error. If
the clock stopped high after the 15th nibble, the falling nibble that comes
first completes the record, and it is checked like any other record.

Test mode
~~~~~~~~~

With ``test_mode`` high every asynchronous reset comes straight from
``rst_n``, bypassing the reset synchronizers. A port reset drives no
asynchronous reset at all, since it drains the queue and clears its pointers
as ordinary logic, so no port-reset or handshake flop can reset anything
during shift. The bypass in ``evb_reset_sync`` is a kept mux cell, because
synthesis otherwise folded it so that the raw ``rst_n`` reached the flops in
normal mode as well.

The testbench run ``test=test_mode`` holds ``test_mode`` high and
``scan_en`` low from the start, so every receive clock comes from
``clk_core`` through its mux and every reset bypasses its synchronizer. The
boards send in step with ``clk_core``, and the run checks that the records of
every port pass the merge and the window as in normal operation. It passed in
runs 008 and 029.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``clk_core``
     - pad ``clk_core``, through its edge-balancing stage
     - 10 ns in func (9.0 ns at the 111 MHz grade), 40 ns in shift
     - all logic except the receive front ends
   * - ``rx_clk0`` to ``rx_clk3``
     - pad ``rx_clkN``, edge-balancing stage, ``evb_clock_mux``
     - 20 ns, data on both edges
     - capture, deserializer, queue write side
   * - ``tx_clk``
     - generated from ``clk_core`` by ``evb_clock_inv``, on port ``tx_clk``
     - that of ``clk_core``
     - forwarded with the output data

The receive clocks are asynchronous to ``clk_core`` and to each other. Every
path between them passes through an ``evb_sync`` (Gray pointers, handshakes
and error events all cross this way) and is constrained as asynchronous with a
maximum delay of one core period. A Gray pointer can change once a core
cycle while a queue is flushed, so that bound keeps its bits from arriving out
of order at the far end. Setup uncertainty is 0.3 ns and hold uncertainty 50
ps.

There are two modes. Mode ``func`` has ``test_mode`` and ``scan_en`` low.
Mode ``shift`` has ``test_mode`` high, every receive clock mux selecting
``clk_core``, the reset synchronizers bypassed and ``clk_core`` at 25 MHz.
``scan_en`` is timed as an input in shift, not held by case analysis. In
shift the receive trees and the core tree carry one clock, so paths between
them are timed. Scan paths across them go through a lockup latch, and the
few functional crossing paths get hold buffers where they need them, which
costs nothing in func, where those paths are asynchronous.

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Setup is checked at slow and hold at slow and fast,
with 5% OCV. The kit gives the SRAMs a fast view only at -55 C
(``fast_1p32V_m55C``), so the fast corner uses that view for the nine
macros. Their hold figures at the fast corner therefore rest on a colder
characterization than the standard cells'. Every figure in this document
that rests on SRAM timing or power comes from the kit's Liberty views of the
macros.

Clock trees
~~~~~~~~~~~

``clk_core`` must have skew of at most 0.6 ns and insertion delay of at most
3.5 ns from the pad. Each receive clock must have skew of at most 0.5 ns and
insertion of at most 3.5 ns. The ``clk_core`` pad sits at the middle of the
north side, and each receive clock enters at its port's group in the west
strip.

We planned about 1.2 ns at slow for the ``clk_core`` pad and its balancing
stage, which left about 2.3 ns for a tree that spans the 2.30 mm core height.
The first tree put pad and stage at 1.76 ns and the latest flop at 3.94 ns,
because placement had drawn the stage's last two inverters up to 162 um
toward the 6,400 sinks on its output. The clock tree stage therefore sets
the ``clk_core`` stage out in one row from its first gate before the tree is
built, and pad and stage took 1.27 ns (run 004). The output of the
``clk_core`` stage is left free for the tree builder, while the wires of
every balancing stage stay protected. Since run 010 the ``clk_core`` stage has one NAND4 and
NOR4 pair instead of two, which takes about 0.45 ns off every core clock
path at slow. The receive balancing stages, clock muxes and capture flops
stand in the receive strip, level with their own pads (see Floorplan,
Receive strip), because the pad's falling delay grows with the wire that it
drives (run 013).

The tree builder follows ``clk_core`` through the four receive clock muxes
whatever their select, so the chip has one tree. Each receive tree is rooted
at its mux output and spans its port's deserializer and queue write side.
The tree builder balances the receive flops against the core flops for
shift on the ``clk_core`` side, by the level at which it hangs each mux's
``clk_core`` input, so the balance adds nothing to a board clock's path. A
mux input that shares a leaf with other loads gets a buffer of its own, on
a site that the receive strip keeps for it.

The tree is built from buffers only, because with inverters the rising and
the falling edge of a board clock passed the tree by different transitions
(run 010), and with a skew bound of 0.4 ns (``CTS_MAX_SKEW``). Under 0.2 ns
the tree builder levelled the receive trees with delay cells, which the
capture branches no longer need.

Each port's ten capture flops hang on a branch of their own beside the
receive tree, because the capture clock's whole path from the pad counts
twice in the per-port spread through the derates (run 013). The clock tree
stage takes them off the mux output while the tree is built and then hangs
them on a chain of an ``sg13g2_buf_2`` and an ``sg13g2_buf_8``
(``CAPTURE_BUFFERS``) at the mux output, followed by the falling-edge
capture inverter (``u_core.u_rxN.u_fall_clock``) beside a buffer for the
five rising-edge flops, all on sites that the receive strip keeps. Two
``sg13g2_buf_2`` left port 2 only 14.6 ps of spread margin on release 1.1's
layout (run 018), hence the stronger second buffer. At slow the branch takes
about 0.4 ns below the mux where the tree takes about 0.7 ns (release 1.1,
run 013). It cannot be
shorter, because sign-off's ``clocks`` check holds the falling-edge capture
flops within 0.6 ns of their clock's mean arrival, and at the mux the
falling edge comes about 0.35 ns (run 013) before the rising one that clocks the other
160 flops. The last repair stage sizes the inverter and the rising-edge
buffer against both margins (see Timing closure, Last repair stage).

Every buffer on a mux output stands beside its mux. The tree builder placed
the first buffers at the center of their sinks, 250 um from the mux on port
1, and the mux then drove a long wire with a slow edge into the capture
branch. Placing them beside the mux took 0.09 ns off port 1's capture clock
(run 018). Where the tree builder hangs a receive tree on one trunk buffer
driven by the first buffer, the trunk is taken out and its loads move to the
first buffer, on every port that has one. Such a trunk doubled back west,
and taking it out moved the port's mean clock arrival toward its capture
flops (run 022). Then the first buffer of each receive tree takes
``RX_FIRST_BUFFER`` (``sg13g2_buf_16``) on its reserved site, on every port,
and is dont_touch. In release 3.0 it took the removed trunk's cell instead. Below the first buffer each level of a receive tree
takes one cell (``RX_TREE_CELLS``, ``sg13g2_buf_8`` on the second level and
``sg13g2_buf_4`` below), since the tree builder's own choice ranged from
``buf_1`` to ``buf_16`` and moved a port's mean sink arrival by up to 55 ps
between two netlists. The receive tree nets from the first buffer down are
routed on Metal4 and Metal5 (``RX_TREE_ROUTING_LAYERS``), because the router
had put one mux output on different layers in two layouts and moved a
capture clock by 11 ps (run 028).

Sign-off's ``clocks`` margin follows the mean arrival of the whole receive
tree, and the second level of a tree still changes with placement. The tree
trim therefore sizes each port's second-level buffers one step at a time
(``sg13g2_buf_2`` to ``buf_16``) to bring the capture flops' distance from
their clock's mean arrival to 0.445 ns (``RX_TREE_DISTANCE``), 155 ps inside
sign-off's 0.6 ns. It runs on the global routes and again on the extracted
wires of the last stage (``reports/9_groute_tree_trim.txt`` and
``reports/11_eco_tree_trim.txt``). The trim times the slow corner only. On
release 4.2's layout port 0's trim stops at 0.460 ns with three of its four
second-level buffers at ``sg13g2_buf_16`` and the fourth at ``buf_8``, while
ports 1 to 3 reach 0.444 to 0.447 ns (run 033).

.. list-table:: Clock trees of release 4.2 (run 033, sign-off's parasitics), insertion from the clock's own pad pin, ns
   :header-rows: 1

   * - clock
     - flops
     - skew, slow
     - insertion, slow
     - skew, fast
     - insertion, fast
     - limit, skew and insertion
   * - ``clk_core``
     - 5,808
     - 0.307
     - 2.668 to 2.975
     - 0.134
     - 1.103 to 1.237
     - 0.6, 3.5
   * - ``rx_clk0``
     - 174
     - 0.196
     - 2.280 to 2.476
     - 0.139
     - 0.923 to 1.062
     - 0.5, 3.5
   * - ``rx_clk1``
     - 172
     - 0.195
     - 2.284 to 2.479
     - 0.109
     - 0.924 to 1.033
     - 0.5, 3.5
   * - ``rx_clk2``
     - 172
     - 0.221
     - 2.289 to 2.510
     - 0.126
     - 0.925 to 1.051
     - 0.5, 3.5
   * - ``rx_clk3``
     - 172
     - 0.175
     - 2.285 to 2.460
     - 0.125
     - 0.925 to 1.050
     - 0.5, 3.5

The flop counts include the spare flops of each domain (see Spare cells).
The falling-edge capture flops count from the falling clock edge. Each
receive clock's earliest flops are its capture flops, on their branch ahead
of the rest of the tree, and sign-off's ``clocks`` check reads them 0.443
to 0.459 ns before their clock's mean arrival at slow. The tables at every
corner, with the SRAM clock pins, are in ``doc/tables/clock_tree_*.txt``.
The ``clk_core`` tree is not held between netlists as the receive trees
are: its insertion read 2.979 ns on release 4.1's netlist and 3.145 ns on
release 4.0's in the receive strip's trial layouts (run 028).

The ``tx_data`` and ``tx_valid`` flops and the tx_clk driver (18 clock pins)
hang on one branch of their own, so the output window sees the tree only
below the branch's root. The plan put them on one leaf, but the kit's fanout
limit of 8 keeps one buffer from driving 18 pins. The branch is therefore one
``sg13g2_buf_8`` driving three ``sg13g2_buf_4`` leaves of six pins each,
split by height along the east pads (run 004). It is dont_touch, and the tree
builder balances the rest of the tree against it. Its buffers are named
``tx_clock_root_buffer`` and ``tx_clock_leaf_0_buffer`` to
``tx_clock_leaf_2_buffer``, apart from the nets that they drive, because a
netlist reader refuses a cell and a net of one name (run 006).

Grades
------

One final database is signed off at two grades: 100 MHz with ``clk_core``
and ``tx_clk`` at 10 ns, and 111 MHz with both at 9.0 ns. The boards, their
50 MHz links, scan shift at 25 MHz and every pin are the same at both
grades, and only what the host writes at start-up differs: ``LINK_TIMEOUT``,
``WINDOW_TIME`` and ``CROSSTALK_TIME`` (EVB interface, 111 MHz grade; EVB
integration notes, Start-up settings by grade). The chip's own check on
``WINDOW_TIME`` is the 10 ns rule and lets through values that lose a
crosstalk veto at 9.0 ns (see Window rules, Smallest WINDOW_TIME).

.. list-table::
   :header-rows: 1

   * - grade
     - sign-off configuration
     - limits
     - ``clk_core`` and ``tx_clk``
     - testbench cases
   * - 100 MHz
     - ``signoff/evb.toml``
     - ``signoff/evb.limits.toml``
     - 10 ns
     - ``tests/cases``
   * - 111 MHz
     - ``signoff/evb_111.toml``
     - ``signoff/evb_111.limits.toml``
     - 9.0 ns
     - ``tests/cases/grade_111``

Both constraint files read the core period from ``CORE_PERIOD_NS``, which
each configuration's modes set, and every ``set_max_delay`` of both modes is
one core period of the grade: the queue crossings, ``rst_n``, ``scan_in``
and the status and scan outputs in func, and ``rst_n`` and the status
outputs in shift. The shift clock stays at 40 ns. The layout is closed at
9.0 ns, so the 10 ns grade gains a nanosecond on every core path. The
111 MHz bench runs the locked testbench on the second case set, which the
same generator writes at a 9.0 ns core period, and CI checks that the
generator writes both sets byte for byte (``scripts/check_cases.py``). Hold,
the per-port, output and clock tables and the DAQ's output window do not
depend on the core period, so both grades read the same. The setup paths
and the DAQ's margins do. Power on the workload rises with the core clock,
while the pads, which take most of it, follow the data rate (core 14.574
against 14.776 mW, pads 53.1 against 55.6 mW, run 033).

Why a faster grade
~~~~~~~~~~~~~~~~~~

At 10 ns the DAQ link carries exactly the boards' full rate (Throughput). A
backlog in the queues never drains while every port is busy, and no status
record can leave. At 9.0 ns the same four cycles a record take 36 ns against
the boards' 40 ns, so one slot in ten is free and a backlog drains by one
record every 360 ns, a full 512-record queue in about 184 us. The workload
case of the 9.0 ns set measures this on a backlog and reads 4.0 cycles a
record, the same figure as at 10 ns.

Core timing budget at 9.0 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is the same at both grades, so every register-to-register path has a
nanosecond less at 9.0 ns. With the 5% derate and the 0.3 ns setup
uncertainty, the map SRAM's clock-to-output of about 7.25 ns at slow becomes
7.61 ns, which leaves about 1.0 ns for its output wire and the setup of
``map_word`` beside the macro. The queue SRAMs' 6.56 ns becomes 6.89 ns, and
``read_data`` beside each macro has about 1.7 ns. Paths that start from
registers have the full 8.7 ns less the clock-to-output of a flop. No RTL
change and no multicycle path was needed, and synthesis simply targets
9.0 ns. The table gives the long paths on release 3.0's layout at slow (run
022, own timing on sign-off's parasitics).

.. list-table:: Long paths at slow on release 3.0's layout, slack in ns
   :header-rows: 1

   * - path
     - 10 ns
     - 9.0 ns
   * - map SRAM read into ``map_word``
     - +1.467
     - +0.467
   * - queue SRAM read into ``read_data``, worst port
     - +1.631
     - +0.631
   * - merger head compare, ``in_record`` to ``pair_b_first``
     - +1.501
     - +0.501
   * - window entry compare flags
     - +1.658
     - +0.658
   * - DAQ output
     - +0.147
     - +0.147

On release 4.2's layout the worst register-to-register path is a merger
head copy to a pairwise compare (``g_copy[3].copy[5]`` to
``pair_b_first[4]``), with +1.187 ns at 10 ns and +0.187 ns at 9.0 ns, and
the worst functional end is the DAQ output ``tx_data[11]`` with +0.158 ns at
both grades (run 033). The DAQ outputs are compared with the falling edge of
``tx_clk`` that their own ``clk_core`` edge makes (Output timing budget), so
their slack does not depend on the period and they stay the worst ends at
both grades. The DAQ samples on the rising edge of ``tx_clk``, half a period
from the center of the ±1.5 ns window, which leaves it a nominal 3.0 ns each
side at 9.0 ns against 3.5 ns at 10 ns.

Scan and clock gating
---------------------

Every flop is a scan flop, in four chains. Chain N starts at ``scan_in[N]``,
runs through port N's falling-edge capture flops, then its rising-edge
receive flops and the spare flops of port N's receive spare groups, then a
lockup latch (``sg13g2_dllrq_1``, transparent while the receive clock is
low), then a quarter of the core flops, and ends on a ``clk_core`` spare flop
of that quarter at ``scan_out[N]``. The falling-edge flops come first,
because a chain that ran from rising-edge flops into falling-edge flops
would shift two places in one cycle. The lockup latch covers the skew
between the receive tree and the core tree, which carry the same clock in
shift. No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains of releases 4.1 and 4.2 (runs 029 and 033)
   :header-rows: 1

   * - chain
     - falling-edge flops
     - receive flops and receive spares
     - ``clk_core`` flops
     - total
   * - 0
     - 5
     - 169
     - 1,452
     - 1,626
   * - 1
     - 5
     - 167
     - 1,452
     - 1,624
   * - 2
     - 5
     - 167
     - 1,452
     - 1,624
   * - 3
     - 5
     - 167
     - 1,452
     - 1,624

The 6,498 flops take 1,626 shift cycles a load, 65 us at 25 MHz. Port 0 has
two receive spare groups and the other ports one (see Spare cells), hence
its longer chain. The receive spare flops make a tester's pattern three
shift cycles longer than release 4.0's, whose longest chain held 1,623
flops. The scan shift check passed on all four chains of the
final netlist and failed on each of its seven bad netlists (run 033). In
shift at slow the setup slack is +1.831 ns at 100 MHz and +0.831 ns at
111 MHz, from ``rst_n`` to a window entry's clock gate, since the bound on
``rst_n`` in shift is one core period of the grade (see Grades). The hold
slack is +0.267 ns at slow, from a queue's Gray count to its synchronizer,
and +0.105 ns at fast, from ``u_core.u_rx3.shift[31]`` to queue 3's SRAM data
input (run 033). The shift setup from ``rst_n`` was +4.156 ns in release 4.0
(run 026). Release 4.1's path was longer because the reset tree below the
core reset bypass mux is 36 levels deep against 16, and entry 19's path
passed 33 buffers (4.68 ns) where release 4.0's passed 12 (2.29 ns). The
layout flow first times shift at the clock tree stage, whose repair touches
failing ends only, and in release 4.1 no shift end failed there (run 030).
Release 4.2 keeps release 4.1's placement, and with it that reset tree. A
reset tree built on purpose after detailed placement should win about
2.4 ns on the next base layout.

The ``scan_out`` pad shows the chain's last flop in normal operation too,
into 10 pF. A spare flop's D is tied low, so it holds still while
``scan_en`` is low, and the stitch takes the ``clk_core`` spare flop that
adds the least wire and stops if a quarter has none. When the clock-gated
netlist's chains ended on DAQ output flops, three ``scan_out`` pads toggled
with the DAQ data and took 6.7 mW (run 025).

Clock gates are ``sg13g2_slgcp_1`` behind ``evb_clock_gate``, with the test
enable on ``scan_en``, so every gate is open during shift. They gate every
register group that does not load every cycle:

* the window entries' data, state and compare flags (``crosstalk_pair``,
  ``coincidence_pair``, ``smaller``), one gate an entry, and the window's
  two slot pointers
* the merger's head copies, keys, low halves, configuration data and empty
  counts
* each queue's fetch and pop pointers
* the configuration registers, the framer and the status counters

Each enable is also high while its register's reset is asserted.

Gate enables
~~~~~~~~~~~~

A gate's enable is the exact condition under which its register's value can
change. In every cycle with the enable low, the register would have loaded
the value that it already holds, so the gate changes no register's value in
any cycle, and every output pin stays as it was without the gate, cycle for
cycle. An enable that is right only in most cycles is not allowed, however
rare the case that it misses. For example, a key of the merger loads only
after its head copy, its floor or its timed flag has changed. The enables
of the merger, the queue and the window, which release 3.0 did not have, are
proven to meet this rule against release 3.0's units (see Verification, Gate
proofs), and the pin comparison checks every pin against release 3.0 on the
bench's runs (see Verification, Pin comparison).

Idle enable of the head copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger's copy of a port's head loads only in the cycle after the queue
has loaded its head register, which the queue shows on ``head_fresh``. The
copy then equals the queue's head of the cycle before in every cycle. The
keys and low halves follow the copy, and the configuration data loads once a
record, so nothing of a port loads between two of its records. Each port's
copy, key and low half are declared inside their generate block, which
keeps the simulator free of MULTIDRIVEN warnings on ``in_record``, ``key``
and ``key_low``.

A copy gate that opens whenever the head has been popped or was not valid in
the last cycle is also exact, but an idle queue shows no head between its
markers, so its copy, key and low half would load in every cycle. Release
4.0 had that enable, and in the marker-only case its merger took 4.459 mW at
100 MHz and 4.953 mW at 111 MHz (run 026). The idle bounds in Power,
Measurements and bounds hold the merger far below that.

Floorplan
---------

Core size
~~~~~~~~~

The core is a rectangle 1 wide by 1.4 tall at 52% utilization. Utilization
counts the synthesized standard cells (every flop at its scan flop's area)
plus the macros, over the core area. The macro sizes come from the kit's LEF
views:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 685.49 x 219.77
     - 1,205,201
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 1
     - 416.64 x 336.46
     - 140,183
   * - total
     -
     -
     - 1,345,384

The planned figures below assume 31,000 cells at 18 um2 on average (about
5,000 scan flops at 63.5 um2 each and 26,000 other cells averaging about 9.3
um2), which is 560,000 um2. The synthesized netlist has fewer cells than
planned but more flops, and averages about 22.7 um2 a cell.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - planned
     - built (run 002)
   * - standard cells
     - synthesized area, flops at scan area
     - 31,000 cells, 560,000 um2
     - 26,969 cells (6,407 flops), 613,027 um2
   * - core area
     - (cells + 1,345,384) / 0.52
     - 3,664,200 um2
     - 3,769,481 um2 on the grid
   * - core width
     - sqrt(area / 1.4), down to the 0.48 um site
     - 1,617.60 um
     - 1,640.16 um (3,417 sites)
   * - core height
     - area / width, to the nearest 3.78 um row
     - 2,264.22 um
     - 2,298.24 um (608 rows, 1:1.401)
   * - utilization
     - (cells + macros) / core
     - 52.0%
     - 51.97%

The outline was derived from the depth-24 netlist of run 001 (613,770 um2 at
scan area), which gives 3,767,604 um2, 1,640.5 x 2,296.7 um, and on the grid
3,417 sites by 608 rows. The netlist of run 002, synthesized again after the
supply pads were cut, is 22 cells and 743 um2 smaller, which does not move
the outline. The utilization is the one that run 002 reports for the placed
design, counted as above.

The clock trees, timing repair, spare cells and tie cells then add cells, so
the design that is signed off fills more of the same core:

.. list-table:: Placed and routed design of release 4.2 (run 033)
   :header-rows: 1

   * - quantity
     - value
   * - cells synthesized
     - 27,044
   * - cells placed, as sign-off counts them
     - 38,824, of them 777 spare cells and their ties
   * - cell area
     - 729,978 um2
   * - cells and SRAMs over the core
     - 2,075,362 um2, 55.1%
   * - wire length, vias
     - 2.357 m, 283,861
   * - router violations
     - 0

The utilization of 55.1% against 51.97% at the floorplan is the growth from
placement to the final layout.

The queue column puts a floor under the core height. Each of the four bands
holds two queue SRAMs (439.54 um) and the channel between them (100 um),
539.54 um in all, against a band of 574.56 um in the built core, leaving
35.0 um for halos. Below a core height of about 2,200 um the column no
longer fits, so a much smaller netlist would give a lower utilization
instead of a smaller core.

Placement
~~~~~~~~~

The data flow runs west to east. The core height is split into four bands,
port 0 at the top. In each band the upper queue SRAM is placed in R0 and the
lower one in MX, so that both pin edges (all pins lie on the bottom edge in
the LEF) face a channel of about 100 um between them. The channel carries the
write data from the west and the read data to the head register at its east
end. A strip of 70 um between the west core edge and the SRAM column holds
each port's capture flops, balancing stages and clock mux, level with its
pads (see Receive strip).

East of the SRAM column the merger sits at mid-height, about equally far from
the four heads. The map SRAM lies north of the center in R0, so its pins face
south, and the window lies below it. The framer, with its output register,
sits against the east edge beside the tx pads.

Every macro has a halo of 10 um, and the map SRAM has 40 um, with rows cut
within that distance. The placement density is 0.55. Both come from run 003,
where the first global route had 158 gcell edges over the capacity kept for
the detailed router, almost all of them at the mouth of the map SRAM's pin
edge, where the merger and configuration logic had packed up to the normal
halo:

.. list-table:: Global route at the map SRAM's pin edge (run 003)
   :header-rows: 1

   * - density, map halo
     - edges over the kept capacity (tracks)
     - tightest area
   * - 0.62, 10 um
     - 158 (192)
     - 98%, at the map's pin edge
   * - 0.62, 40 um
     - 72 (78)
     - 97%, at the map's pin edge
   * - 0.55, 40 um
     - 36 (38)
     - 98%, on a TopMetal1 strap column

The 36 edges that are left each lie one or two tracks over, under the via
stacks of the TopMetal1 straps, and none is short of real tracks. The
detailed router finishes them with no violation.

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
supply grid. The port terminals at the bond pads are drawn on Metal5, since
on TopMetal2 they counted as signals on a grid layer (run 006), and the
routing check of run 033 found no signal above Metal5. The receive strip's
own nets and the receive trees keep fixed layers (see Receive strip and
Clock trees).

Receive strip
~~~~~~~~~~~~~

Each port's receive front end is placed before global placement, at places
derived from the pad ring alone, and fixed there (``flow/strip.tcl``). Left
to placement and legalization, the capture flops and balancing stages moved
among the cells already placed, and the per-port spread and sign-off's
``clocks`` margin moved with every placement (port 0's margin read 37 and
79 ps on two layouts from one synthesis, run 025).

.. list-table:: Places in the receive strip
   :header-rows: 1

   * - cells
     - place
   * - each balancing stage of a data, frame or clock pad, tie cells first
       and then its gates in signal order
     - from the core's west edge, in the row level with the center of its
       own pad
   * - the port's clock mux
     - right after the clock stage, in the same row
   * - sites for the receive tree's first buffer and the mux's
       ``clk_core`` buffer
     - after the mux, in the same row
   * - the ten capture flops, in pairs by name
     - a block of six rows at the core's west edge, around the mean level
       of the port's six pads, falling-edge flops below and
       rising-edge flops above
   * - the falling-edge capture inverter, with sites for the capture
       branch's chain and its rising-edge buffer
     - the block's middle row

A site for a cell that a later stage creates or resizes is as wide as the
widest cell that the stage may choose. Placement blockages cover every free
site of the strip, so global placement and legalization put no other cell
there. The spare step clears every blockage, detailed placement then puts
the strip's back, and the routing stage lifts them just before the fill
cells go in. The clock tree stage puts its cells on the reserved sites: the
capture branch's buffers, the rising-edge buffer, the first tree buffer and
the mux's ``clk_core`` buffer where the tree builder hung that input on a
shared leaf. The nets among the strip's cells and from the pads are routed
on Metal3 and Metal4 (``STRIP_ROUTING_LAYERS``).

The floorplan check in CI holds each port's balancing stages, clock mux,
capture flops, capture branch, first tree buffer and mux buffer at the
places that its pads give, fixed, with the first buffer's cell, and finds no
other cell but fill inside the strip. Its bad input moves a capture flop by
one site and puts a core gate on the first buffer's site, and both fail.

The strip, with the fixed tree cells, routing layers and tree trim of Clock
trees, must hold each port's spread and sign-off's ``clocks`` margin within
10 ps between layouts of two netlists on the same flow, and every port must
meet the 0.585 ns spread goal at slow and the 27 ps ``clocks`` goal (release
1.1's figures, run 014) on both
layouts. Trial layouts of release 4.0's netlist and release 4.1's moved by
at most 6 ps of spread and 9.0 ps of ``clocks`` margin (port 0 in both),
with the spread at slow at most 0.575 ns and the ``clocks`` margin at least
140.9 ps on every port of both layouts (run 028). With the strip's places
alone, before the fixed tree cells, layers and trim, the same two netlists
kept the spread within 7 ps but moved the margin by +53 ps on port 1 and
-50 ps on port 2 (run 028). Release 4.1's layout read
the same ``clocks`` margins as the trial layout of its netlist, 140.9,
155.8, 154.1 and 157.4 ps on ports 0 to 3 (runs 028 and 029), and release
4.2's, with release 4.1's netlist and placement and its trees built again,
reads 141.0, 154.5, 157.0 and 157.3 ps (run 033).

Pad ring
~~~~~~~~

Every pad cell is 80 um wide and 180 um deep. Outside it lies the 70 um bond
pad and then the 70 um seal-ring offset, and a 60 um gap between the pads'
inner edge and the core holds the core ring. The die is therefore the core
plus 380 um on each side. That was 2,378 x 3,028 um planned, and is 2,401 x
3,059 um built (run 002). Each side's pad row is the die edge less 320 um at
each corner. A signal pad takes 80 um, and a supply pad 90 um, because it has
a 5 um filler on each side (some supply pads break the kit's spacing rules
where they touch another pad).

.. list-table:: Pad ring as built (run 002)
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
     - length needed
     - pad row
   * - west
     - 24
     - 1 each of Vdd, Vss, IOVdd, IOVss
     - 2,280 um
     - 2,419 um
   * - east
     - 18
     - 2 each of Vdd, Vss, IOVdd, IOVss
     - 2,160 um
     - 2,419 um
   * - north
     - 4
     - 2 each of Vdd, Vss, IOVdd, IOVss
     - 1,040 um
     - 1,761 um
   * - south
     - 14
     - 1 each of Vdd, Vss, IOVdd, IOVss
     - 1,480 um
     - 1,761 um

The west side decides whether the die is pad-limited. With one supply pad of
each kind its 28 pads leave 139 um of its row to spare, and it would set the
die below a core height of about 2,160 um, which the queue column already
prevents. With two supply pads of each kind on every side, the west and
south sides would need 2,640 and 1,840 um and set the die at 2,480 x 3,280 um
(run 002), so those two sides were cut to one of each. The north and
east sides keep two of each, and the core supply still has six Vdd and six
Vss pads. The east side needs its two pad-ring supply pairs because its 18
outputs switch 16 mA each into 10 pF. I/O fillers close every gap, so the
ring's rails run unbroken.

On the west side each port's six pads form one group centered on the channel
of its band, from north to south ``rx_dataN[3]``, ``rx_dataN[2]``,
``rx_clkN``, ``rx_dataN[1]``, ``rx_dataN[0]``, ``rx_frameN``, so no data pad
is more than 240 um from its clock pad. The supply pads take the gaps between
and beside the groups, one a gap, and the gap between ports 1 and 2 stays
empty. The east side carries, from south to north, ``tx_data[15]`` to
``tx_data[0]`` and ``tx_valid`` with ``tx_clk`` in the middle. The north side
carries ``rst_n``, ``clk_core``, ``test_mode`` and ``scan_en`` from west to
east, and the south side the scan and status pins.

Spare cells
-----------

A later fix should be possible by a change of metal and vias alone. The
layout therefore carries spare groups of gates and flops in every clock
domain, placed, tied off, clocked, reset and stitched into the scan chains,
and a design revision on tie cells that metal can swap (see evb_revision).
A fix that takes a spare flop finds a balanced clock leaf, a reset and a
scan enable already in place and changes only the wires of D and Q.
Revision 1's single new register, drawn into filler space without that
preparation, took three trials before its clock leaf left skew and hold as
they were (run 016; see Change history, Revision 1).

A spare group holds what revision 1 needed, with some room for a different
fix. Every group holds the same 21 cells, whatever its clock domain. The
gates are at drive 1 or 2, the drives that the synthesized logic uses most.

.. list-table:: Content of one spare group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_a22oi_1``
     - 2
     - AND-OR terms, as in revision 1's flag
   * - ``sg13g2_a21oi_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``
     - 1 each
     - general logic
   * - ``sg13g2_nand2_1``
     - 2
     - gathering terms, as in revision 1's flag
   * - ``sg13g2_or2_1``
     - 1
     - a term added in front of a register, as on ``stat_error``
   * - ``sg13g2_and2_1``
     - 1
     - a masked bit, as revision 1's revision bit
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
     - inversion, and drive for a longer wire
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay on a new register's path
   * - ``sg13g2_antennanp``
     - 1
     - antenna diode
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - registers, the design's scan flop
   * - ``sg13g2_tielo``
     - 4
     - hold the 32 gate inputs and flop D pins low, eight loads each

Every gate input and flop D is tied low through the group's own tie cells,
at most eight loads on each, which is the kit's fanout limit. The groups
hold no tie-high cell. A gate that a fix needs can often be made from
another, for example an ``a22oi`` with both inputs of each pair joined is a
NOR2, as revision 3 used it. The spare step runs in the detailed placement
stage before legalization. It puts a group's cells on three rows, the widest first onto
the row that is shortest so far, and fixes them. It checks that the spare
flop is the scan flop that most of the design uses and stops if not. Gates
and tie cells are dont_touch as soon as they are placed, the flops only once
the clock tree is built, because the tree builder cannot hang a dont_touch
sink. Until the chains are stitched each spare flop's scan input reads its
own output.

Releases 4.1 and 4.2 have 37 groups, 32 on ``clk_core`` (672 cells with
their ties) and five in the receive domains (105 cells). Together they are
777 cells (629 spares and 148 ties), 2.00% of release 4.2's 38,824 placed
cells, or 1.62% without the ties (run 033). ``doc/tables/spare_cells.txt`` lists every cell with its place.

Spare groups on clk_core
~~~~~~~~~~~~~~~~~~~~~~~~

Every ``clk_core`` register must lie within ``SPARE_MAX_DISTANCE`` (500 um,
center to center) of a complete group. No group may stand in the keep-outs:
the whole strip west of the queue column, every register and clock gate on a
receive clock, the receive front ends, their balancing stages and the clock
muxes, and the box around the DAQ output flops, the tx_clk stage and the tx
pads, each grown by 20 um (``SPARE_MARGIN``). Those cells are timed to their
own budgets (Input timing budget, Output timing budget), and a metal change
must leave their wires as they are.

The groups stand at fixed places (``SPARE_PLACES``), and global placement
keeps a 90 x 72 um box free at each (``SPARE_RESERVE``), so that a new
netlist keeps the places of the last base layout. The 31 places come from
release 2.0, where the spare step cut the core into a grid of 6 columns and
7 rows (``SPARE_GRID``, about 273 x 328 um a cell) and put one group into
every grid cell that holds ``clk_core`` registers, as near its center as
the keep-outs allow and wholly inside it. Without the kept boxes, four west
grid cells had no room left on the 9.0 ns netlist's placement (run 022).
Where a receive register of the new placement lies within ``SPARE_MARGIN``
of a kept box, the step takes the nearest place that keeps the margin. In
release 4.1 that moved group 18, beside queue 1, two rows (7.56 um) below
its kept place (643.68, 1816.29), because ``u_core.u_rx1.shift[51]`` lay
16.3 um above the kept footprint (run 029).

Two rules then add groups. Each unit of ``SPARE_UNITS`` (the four queues,
the merger, the map, the window, the framer and the status block) must have
a group beside it, where a group stands beside the unit of most of its eight
nearest ``clk_core`` registers. A unit without one gets a group at the free
place nearest to its densest register. This rule adds the 32nd group, beside
the map unit, whose registers lie away from the kept places. Every
``clk_core`` register farther than 500 um from a group gets a group at the
free place nearest to it, the farthest register first, and the step stops if
one is still out of reach. The queue registers that placement puts beside
the capture strip lie farthest, because no group may stand in the strip. The
step reports the groups, their places and the farthest register in
``reports/6_dplace_spares.txt``.

The spare flops hang on the ``clk_core`` net that feeds the most ungated
core flops from the tree's root stage, so the tree builder takes them as
ordinary sinks and balances them with the rest. Their reset is the
synchronized core reset that most of those flops share, and their scan
enable is the net behind the ``scan_en`` pad. The stitch takes them into the
core part of the chains like any other flop, and every chain ends on one of
them (see Scan and clock gating).

In release 4.1 the ``clk_core`` register farthest from a complete group lies
377.9 um away (``u_core.u_queue1.pop_pointer[7]``), and 95% of the 5,744 lie
within 188.7 um (run 029). When the groups were first added, the 62 spare
flops cost 0.22 mW of clock power on the workload (5.28 mW, against 5.06 mW
for the same flow without spares) and 0.019 ns of ``clk_core`` skew at slow
(0.323 against 0.304 ns), both measured by sign-off and
``scripts/clock_tree.tcl`` (release 2.0, runs 018 and 019).

Receive-domain spare groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port has spare groups in its own receive clock domain, so that a metal
fix in the deserializer or the queue write side finds gates and flops there
(EVB design review, Release 2.0, M7). A fix takes the same cells in either
domain, for example an XOR for parity or a Gray code and the multiplexer for
the deserializer.

The group's two flops hang on the port's mux output net
(``u_rx_clock_muxN``) before the tree is built, so the tree builder balances
them with the port's receive registers, and after the tree each hangs on an
``rx_clkN`` leaf buffer. Their reset is the port's synchronized reset, from
the reset net nearest the group, which traces back to the port's reset
bypass mux, and their scan enable is the core groups' ``scan_en`` net. They
become dont_touch after the tree, as the core spares do. The stitch takes
them into their port's receive part, ahead of the lockup latch.

A receive group keeps the core groups' keep-outs, so it never stands in the
strip west of the queue column, on a capture branch or within 20 um
(``SPARE_MARGIN``) of a receive register, clock gate, balancing stage or
mux. Among the legal places within 250 um (``SPARE_SEARCH``) of the point
nearest to the port's farthest register, the step takes the one whose
farthest receive register is nearest, with the capture flops counted at the
core's west edge. Every receive register must lie within 500 um of a
complete group of its own port. Where one group cannot reach them all, a
second group goes beside the farthest register, and the first serves the
rest. The groups are named ``u_spare_rxN_M`` (port N, group M).

Port 0's receive registers run about 960 um from the capture flops to the
Gray counts beside the core synchronizers, and the middle of the channel is
full of receive registers. On release 4.1's placement port 0 needs two
groups and ports 1 to 3 one each, so the five groups hold 105 cells, 10 of
them flops (run 029). On the first layout with these groups, placed without
the receive strip, ports 0 and 3 needed two, since the best single point
for port 0 lay 483 um from its farthest register even without the keep-outs,
and the six groups held 126 cells, 12 of them flops (run 028).

.. list-table:: Receive registers farthest from their port's spare groups (run 029)
   :header-rows: 1

   * - port
     - groups
     - farthest receive register
     - distance
   * - 0
     - 2
     - ``u_core.u_rx0.shift[66]``
     - 360.4 um
   * - 1
     - 1
     - ``u_core.u_queue1.u_pop_sync.stage[6]``
     - 344.9 um
   * - 2
     - 1
     - ``u_core.u_queue2.event_gray[2][0]``
     - 434.6 um
   * - 3
     - 1
     - ``u_core.u_queue3.event_gray[0][2]``
     - 470.3 um

Port 3 has the least margin, 30 um inside the 500 um rule. A placement that
put a receive register beyond 500 um would give its port a second group by
the same rule. The receive groups and their ties take 0.023 mW on the
workload (runs 029 and 033), and the power split reports them as a unit of their
own.

Spare list
~~~~~~~~~~

On the final layout ``scripts/spare_list.py`` writes the list of spare
cells. It fails if a spare cell has moved, gone or been added since detailed
placement, if a ``clk_core`` register lies farther than 500 um from a
complete group (every cell present, placed and tied), if a port has no
complete receive group, and if a receive register lies farther than 500 um
from a complete group of its own port. It names each receive group by port
and index and gives each port's farthest receive register. Its bad inputs
move a cell, remove a flop or a group, and take out a port's receive groups
or a flop of each, and every one must fail. Sign-off's ``rebuilt`` check
compares the list with the committed ``doc/tables/spare_cells.txt``.

Revision ties
~~~~~~~~~~~~~

The spare step also places the twelve cells of ``evb_revision``. It finds
both cells of every bit, adds a cell that synthesis left out, and gives the
output of the unused cell a net of its own. It stops unless exactly one cell
of each bit has loads. The pair is then placed side by side on one row, at
the free place nearest to where global placement put the cell in use and no
more than 50 um from it in either direction, and fixed there. Both cells and
both nets are dont_touch, so no repair buffers or clones a revision net, and
the last repair stage stops if any dont_touch cell has changed master or
place. The EVB integration notes list the twelve cells and how a bit is
re-tied (Revision ties, Metal-only changes).

Keeping a tie cell does not prove that every gate reading the bit takes it
from the tie's net. Only the equivalence proof of a re-tied layout shows
that. Revision 3 re-tied bit 0 alone (release 2.1, run 021), and a scratch
run on release 2.0 re-tied all six bits (2 to 61) once, with sign-off's
``equiv`` passing against the RTL at 61 and failing on exactly the six
revision bits against the unchanged layout (run 018; EVB design review,
Release 2.0, M3). That scratch run is not part of ``make signoff``. A
functional metal fix must re-tie the revision as well, which only the fix's
own sign-off configuration enforces.

Power grid and IR drop
----------------------

The grid has a core ring and straps on TopMetal1 and TopMetal2 (6 um wide at
a 100 um pitch), Metal1 rails along the rows, and Metal5 straps over each
SRAM down to its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). It is
fed only from the supply pads.

The ring is two lines 10 um wide, VSS inside and 4 um from the core, VDD
outside and 5 um from VSS. Its north and south sides are on TopMetal2 and
its west and east sides on TopMetal1. On TopMetal2 the two lines run about
1,668 um side by side, so the space between them keeps the kit's
recommended rule TM2.bR: at least 5.0 um beside a line wider than 5.0 um
where the parallel run is more than 50.0 um. Sign-off's DRC leaves the
kit's recommended rules out, so an own check reads TM2.bR on the final GDS
(Verification, Own checks and misses).

The design is flat, so the whole static IR-drop limit of 3% per rail belongs
to this level, and no share is kept for a parent. By the same token, the
check of flat timing across a hierarchy does not apply. At the slow corner 3%
is 32 mV on VDD and 32 mV on VSS.

We planned the grid for 40 mA, about twice a rough estimate from the planned
flop count and the SRAM accesses at full rate. Six Vdd and six Vss pads share
it. Spread evenly over the core, it drops about 2.4 mV along the TopMetal1
straps to the core center (0.021 ohm/sq, 6 um wide, 100 um pitch).

Sign-off's static IR check, with the activity of the sustained workload
(``test=workload``), gives these figures on release 4.2's layout. The drop
is judged at both grades, and the 111 MHz grade draws the larger current.

.. list-table:: Power and static IR drop (run 033)
   :header-rows: 1

   * - figure
     - 100 MHz
     - 111 MHz
   * - power on the workload, at the typical corner
     - 67.7 mW
     - 70.4 mW
   * - of which in the pads
     - 53.1 mW
     - 55.6 mW
   * - drop on VDD
     - 1.03 mV (0.086%)
     - 1.10 mV (0.092%)
   * - drop on VSS
     - 1.01 mV (0.084%)
     - 1.06 mV (0.088%)
   * - limit per rail
     - 3%
     - 3%

The core takes the remaining 14.6 mW at 100 MHz, about 12 mA at 1.2 V, which
is far below the 40 mA of the plan, and the drop came out below the planned
2.4 mV. The check is static with ideal supplies at the six pad pins of each
rail, and it leaves out the pads' own current and IOVdd and IOVss, which feed no logic
cell or macro. The activity comes from a simulation without cell delays, so
glitch power is not in the figure.

Power
-----

Every power figure in the documents is sign-off's own ``power`` check on a
final layout: the final netlist, switching activity from the testbench's
sustained run (``test=workload``) and parasitics extracted by sign-off, at
the typical corner unless named. The activity comes from a simulation
without cell delays, so glitch power is not included. ``power_mw`` counts
every instance, pads included, and ``pad_power_mw`` the pad cells alone. At
the fast corner the SRAMs' power comes from the kit's -55 C view, the only
fast view it has. ``scripts/power_split.py`` splits a run's report by group
of cells and by unit. Release 4.2's tables are ``doc/tables/power_4.2_*.txt``
(run 033). Those of release 4.1 are ``doc/tables/power_4.1_*.txt`` (run
029), and those of releases 3.0 and 4.0, which the bounds below refer to,
are ``doc/tables/power_3.0_*.txt`` (run 024) and
``doc/tables/power_4.0_*.txt`` (run 026).

Pads
~~~~

The 18 DAQ output pads (``tx_data``, ``tx_valid`` and ``tx_clk``) take most
of the chip's power, because each swings 10 pF to the 3.3 V ring supply.
``tx_clk`` alone takes C V² f = 10 pF x (3.3 V)² x 100 MHz = 10.9 mW
(12.1 mW at 111 MHz), and a data line takes half of that for each transition
that it makes per cycle on average. Release 4.2's DAQ pads switch 46.7 mW at
100 MHz, which puts the 17 data and valid lines at about 0.39 transitions a
cycle, and their internal power adds 6.4 mW. So the DAQ pads take 53.1 of
the chip's 67.7 mW (78%, run 033). That figure follows the records and
status words on the link, and no change inside the core can lower it
without changing the pins. The receive pads take 0.03 mW. The status and
scan outputs are quiet in normal operation, and for ``scan_out`` that holds
only because every chain ends on a spare flop (Scan and clock gating).

Core budget
~~~~~~~~~~~

Core power is the total less the pads, ``power_mw - pad_power_mw``. The
total is three quarters pads, so a saving of 1.8 mW in the core would show
as 2.5% of it, and the core is therefore judged alone. Release 3.0 took
18.19 mW of core at 100 MHz and 18.94 mW at 111 MHz (run 024). Release 4.0
had to take at least 10% off with the function, the pins and every timing
target unchanged, which is at most 16.37 mW at 100 MHz and 17.04 mW at
111 MHz, and reached 14.775 and 15.394 mW (runs 025 and 026), 18.8% and 18.7%
less. Release 4.1 keeps that function, those pins and targets, and its
workload goal at each grade is the figure that its final layout reaches. It
may exceed release 4.0's 14.78 and 15.40 mW only by the receive spare
groups' own power in the split. Release 4.1 took 14.582 mW at 100 MHz and
14.784 mW at 111 MHz on the workload (run 029), and sign-off's goal
``core_power_mw`` holds the core to at most 14.59 mW in ``signoff/evb.toml``
and 14.79 mW in ``signoff/evb_111.toml``. Release 4.2 takes 14.574 and
14.776 mW under the same goals (run 033).

In release 3.0 the registers took 10.18 mW and the clock network 5.11 mW of
the core, nearly all of it internal power on clock pins whatever the data
did. That is where the budget was found (see Clock gates below). Logic takes
about 1.7 mW, and most of its cells are already at the smallest size, so the
last stage's power recovery gains little (0.026 mW in release 4.0, run 025).

The SRAMs are enabled only for an access, so their share is set by the
access rate: each queue writes both halves of a record once and reads them
once, and the map is read once for each pulse. They took 1.21 mW on the
workload at full rate and 0.54 mW in the marker-only case in release 3.0
(run 024), and 1.21 mW on the workload in release 4.2 (run 033), so they keep
their design.

Measurements and bounds
~~~~~~~~~~~~~~~~~~~~~~~

Besides the power check of each grade's sign-off, four configurations are
power measurements, not sign-off levels. ``signoff/evb_power_fast.toml`` and
``signoff/evb_111_power_fast.toml`` take the workload at the fast corner,
and ``signoff/evb_power_idle.toml`` and ``signoff/evb_111_power_idle.toml``
the marker-only case (``tests/cases/idle`` and ``tests/cases/idle_111``) at
typical. Each includes its grade's configuration and adds only ``[power]``.
``make signoff`` runs each with ``--only power`` after both grades and splits
its report by group of cells and by unit.

In the marker-only case the core must take at most 12.92 mW at 100 MHz and
13.98 mW at 111 MHz, 10% below release 4.0's 14.362 and 15.540 mW (run 026),
and the merger's line of the power split must lie below release 3.0's 3.48
and 3.87 mW (run 024). A goal in a ``--only power`` configuration is never
judged, so ``make signoff`` checks both idle runs against these bounds with
``scripts/power_bound.py``, which is seen to fail on six bad inputs of each
run, a bound just below the figure among them.

.. list-table:: Power of release 4.2 at typical unless named (run 033), mW
   :header-rows: 1

   * - case
     - 100 MHz, total
     - 100 MHz, core
     - 111 MHz, total
     - 111 MHz, core
   * - workload
     - 67.705
     - 14.574
     - 70.363
     - 14.776
   * - workload, fast corner
     - 81.913
     - 18.169
     - 85.089
     - 18.399
   * - marker-only (idle)
     - 39.678
     - 11.079 (merger 1.223)
     - 43.660
     - 11.886 (merger 1.357)
   * - idle bound
     -
     - 12.92 (merger below 3.48)
     -
     - 13.98 (merger below 3.87)

The idle core is 22.9% and 23.5% below release 4.0's (run 033 against run
026). Release 4.1's idle core took 11.087 and 11.894 mW, the merger 1.222
and 1.356 mW (run 029). On the layout of run 027, where the head copies'
idle enable was first measured, the idle core took 10.969 and 11.777 mW and
the merger 1.205 and 1.337 mW.

Breakdown
~~~~~~~~~

The tables give release 3.0 from run 024, release 4.0 from its release run
(run 026, the layout of run 025's last step) and release 4.1 from its
release run (run 029), at typical on the workload. The grades run different
workload cases (the 111 MHz case starts on a backlog and runs longer), so
the two grades are not compared unit for unit. Release 4.2's split lies
within 0.008 mW of release 4.1's on every group at both grades (run 033,
``doc/tables/power_4.2_*.txt``).

.. list-table:: Power by group of cells (mW)
   :header-rows: 1

   * - group
     - 3.0, 100 MHz
     - 4.0, 100 MHz
     - 4.1, 100 MHz
     - 3.0, 111 MHz
     - 4.0, 111 MHz
     - 4.1, 111 MHz
   * - clock network
     - 5.113
     - 4.779
     - 4.651
     - 5.531
     - 5.240
     - 4.942
   * - registers
     - 10.180
     - 7.032
     - 6.967
     - 10.783
     - 7.472
     - 7.158
   * - logic
     - 1.683
     - 1.755
     - 1.754
     - 1.593
     - 1.654
     - 1.655
   * - SRAM macros
     - 1.210
     - 1.209
     - 1.210
     - 1.029
     - 1.028
     - 1.028
   * - core
     - 18.186
     - 14.775
     - 14.582
     - 18.936
     - 15.394
     - 14.784
   * - pads
     - 53.215
     - 53.132
     - 53.132
     - 55.672
     - 55.587
     - 55.587
   * - total (``power_mw``)
     - 71.401
     - 67.907
     - 67.713
     - 74.608
     - 70.981
     - 70.371

.. list-table:: Core power by unit (mW)
   :header-rows: 1

   * - unit
     - 3.0, 100 MHz
     - 4.0, 100 MHz
     - 4.1, 100 MHz
     - 3.0, 111 MHz
     - 4.0, 111 MHz
     - 4.1, 111 MHz
   * - merger
     - 3.707
     - 1.547
     - 1.387
     - 4.013
     - 2.015
     - 1.452
   * - window
     - 3.408
     - 2.570
     - 2.633
     - 3.456
     - 2.392
     - 2.458
   * - queues 0 to 3, together
     - 4.788
     - 4.373
     - 4.425
     - 4.930
     - 4.455
     - 4.510
   * - clocks and resets
     - 2.636
     - 2.549
     - 2.428
     - 2.893
     - 2.794
     - 2.651
   * - receive ports 0 to 3, together
     - 1.734
     - 1.727
     - 1.697
     - 1.739
     - 1.732
     - 1.702
   * - map
     - 0.557
     - 0.583
     - 0.580
     - 0.455
     - 0.485
     - 0.481
   * - framer
     - 0.547
     - 0.576
     - 0.537
     - 0.576
     - 0.605
     - 0.563
   * - status
     - 0.443
     - 0.412
     - 0.479
     - 0.476
     - 0.442
     - 0.516
   * - spares and ties
     - 0.276
     - 0.339
     - 0.295
     - 0.307
     - 0.373
     - 0.327
   * - receive spares and ties
     -
     -
     - 0.023
     -
     -
     - 0.023
   * - configuration
     - 0.056
     - 0.064
     - 0.057
     - 0.061
     - 0.070
     - 0.063
   * - other
     - 0.033
     - 0.036
     - 0.038
     - 0.031
     - 0.033
     - 0.036

A unit's figure is an attribution: the split gives each cell that the tools
named to the named registers that it feeds, so it is not a hierarchy total.
"Clocks and resets" is the ``clk_core`` tree above the units' leaves, the
clock muxes, the balancing stage on ``clk_core`` and the reset
synchronizers. Releases 3.0 and 4.0 had no receive spare groups.

Clock gates
~~~~~~~~~~~

The clock gates of Scan and clock gating carry most of the saving from
release 3.0. There a ``clk_core`` flop on an ungated clock drew about
4.0 uW and a gated one 0.37 uW, and 1,699 ungated flops drew 6.80 mW (run
024). Gating the registers that loaded their own value in most cycles took
the core to 14.93 mW at 100 MHz (run 025). After the gates of release 4.0
the 707 ``clk_core`` flops still on ungated clocks draw 2.98 mW and the
5,103 gated ones 2.20 mW (run 025). On the workload release 4.2's core is
1.4% and 4.0% below release 4.0's at 100 and 111 MHz, receive spares
included (run 033), while the idle enable of the head copies takes about a
quarter off the idle core (see Measurements and bounds).

Power recovery
~~~~~~~~~~~~~~

The last stage downsizes cells on paths with more than
``RESIZE_SETUP_MARGIN`` (0.12 ns) of setup slack at slow and 9.0 ns, before
its final repairs, and lists every resized cell in
``reports/11_eco_resize.txt``. The margin must lie under the worst setup
slack, which is the DAQ outputs' (0.166 ns in release 4.0 and 0.157 ns in
release 4.1), because otherwise the whole step is taken back (run 025). The
DAQ branch, the receive units with their capture branches and balancing
stages, the clock muxes, the spares and the revision ties are held out of it
(``RESIZE_HELD``), since their timing is closed to their own budgets (Input
timing budget, Output timing budget) and the spare and tie cells must stay
as listed.

Input timing budget
-------------------

Every capture bit of a port must meet the input window (valid 3.0 ns on each
side of every ``rx_clkN`` edge), and data pad-to-D minus clock pad-to-CK must
spread by no more than 0.6 ns at each corner. The spread counts rising and
falling data separately, and the falling-edge capture flops against the
falling clock edge.

Board edge
~~~~~~~~~~

The receive path is balanced for the edge that an ``sg13g2_buf_2`` gives at
the pad pin through the pad's own 0.22 pF and the bond pad's 0.12 pF: 1.54
ns rising and 1.20 ns falling at slow, 0.96 and 0.70 ns at typical, 0.59
and 0.46 ns at fast (10 to 90%, late). A 3.3 V board driver reaches the pin
through a connector, a trace and the package pin and bond wire, and gives 0.5
to 1.5 ns there. The buf_2 stands for that driver with everything in front of
the pin, and the bond pad is the one load on the die that sign-off's
extraction leaves out (see Port-net capacitance). The constraints set the
buf_2 as the driving cell of every input in both modes.

The input pad passes a rising edge much faster than a falling one, and the
falling delay grows with the edge: at slow it is about 0.68 ns for a sharp
edge and 1.0 to 1.16 ns, early to late, at this one. Every receive data,
frame and clock pad is therefore followed by ``evb_edge_balance``, whose
rising path is slower than its falling path by about the pad's difference.
Each gate has exactly one switching input, with its other inputs tied to
constants by the stage's own tie cells, so timing sees one arc per gate.

.. list-table:: Edge-balancing stages (run 010)
   :header-rows: 1

   * - kind
     - pads
     - gates in signal order
   * - ``data``
     - ``rx_dataN``, ``rx_frameN``
     - ``inv_1``, ``nor4_1`` into an ``inv_16``, ``nor4_1``, ``inv_1``, ``inv_4``
   * - ``clock``
     - ``rx_clkN``
     - ``inv_1``, ``nor4_1`` into an ``inv_16``, ``nor4_1``
   * - ``core``
     - ``clk_core``
     - ``nand4_1``, ``nor4_1``, ``inv_1``, ``inv_1``

The first NOR4 of a receive stage drives a large inverter, so one slow rising
output carries most of the balance (about 0.9 ns at slow) while the falling
path stays near 0.3 ns. The data stage ends in an inverter pair that drives
its two capture flops, so that the wire to them does not slow the last NOR,
and every receive stage starts next to its own pad. The ``clk_core`` stage
sets ``tx_clk``'s duty cycle and starts every core clock path. It keeps one
NAND4 and NOR4 pair, which leaves the tester inputs' hold in shift 0.17 ns at
slow (run 010; +0.208 ns from ``scan_en`` on release 4.1's layout, run 029)
and ``tx_clk`` high for 4.22 ns of its 10 ns at the pin (run 033, see Output
timing budget).

Spread
~~~~~~

At slow the spread is set by falling data against the falling-edge capture
clock. Both pass the pad's falling delay, whose early and late values differ
by 0.17 ns (the 5% derates, and the early and late board edges that the pad
pin's capacitance range of 0.195 to 0.244 pF gives the buf_2), so the pads
alone take 0.34 ns. The stages, the clock mux, the capture branch and the
falling-edge inverter add on-chip variation on the rest of the paths. With
the capture flops on the receive tree, about 1.2 ns of clock path below the
pad held the spread at 0.59 to 0.61 ns (runs 010 and 012). The capture
branches of their own take about 0.4 ns off that path (Clock trees), and
every receive stage now starts at its own pad, so that each pad drives a
short wire (run 013).

.. list-table:: Input spread per port of release 4.2, sign-off's parasitics and the bond pad, 5% derates, ns (run 033)
   :header-rows: 1

   * - port
     - slow
     - typical
     - fast
   * - 0
     - 0.569
     - 0.452
     - 0.274
   * - 1
     - 0.570
     - 0.454
     - 0.275
   * - 2
     - 0.574
     - 0.457
     - 0.277
   * - 3
     - 0.570
     - 0.454
     - 0.275
   * - limit
     - 0.60
     - 0.60
     - 0.60

Every port meets the limit at every corner, with 26 ps to spare at slow,
0.143 ns at typical and 0.323 ns at fast. Every port also meets 0.585 ns at
slow, release 1.1's worst port, which later releases keep as a goal. The
per-port tables at every corner, with the capacitance of every
port net, are in ``doc/tables/port_skew_*.txt``. Release 1.0 missed the
limit at slow on ports 0 and 2, by 9 and 12 ps (run 012), which the capture
branches mended.

The spread was also measured at other edges, by changing the capacitance
that the table scripts add to each input net (``EVB_BOND_PAD_PF``). With
0.04 pF in place of the bond pad's 0.11 pF at nominal, the edge at the pad is
0.77 and 0.56 ns at typical, and with 0.25 pF it is 1.34 and 0.98 ns. The
spread stays within 0.6 ns at typical and fast from the one end to the other
(worst 0.544 and 0.525 ns at typical, 0.344 and 0.332 ns at fast), and with
no capacitance added it reaches 0.617 ns at typical. At slow it stays above
0.6 ns at both ends (0.78 and 1.09 ns), so the slow corner meets the limit
only near the stated edge (run 013). Release 3.0's layout read 0.791 and
1.070 ns at slow at the two ends (run 022), and release 4.1's layout 0.804
and 1.034 ns (port 2, run 030), with 0.562 and 0.493 ns at typical and
0.357 and 0.312 ns at fast. The two ends were not measured on release 4.2,
whose spread at the stated edge lies within 2 ps of release 4.1's on every
port and corner (runs 029 and 033).

.. list-table:: Worst port at three board edges, ns (release 1.1 layout, sign-off's parasitics)
   :header-rows: 1

   * - capacitance added to each input net at nominal
     - 0.04 pF
     - 0.11 pF (bond pad)
     - 0.25 pF
   * - edge at the pad, slow, rising / falling
     - 1.22 / 0.94
     - 1.54 / 1.20
     - 2.20 / 1.72
   * - spread, slow
     - 0.776
     - 0.585
     - 1.091
   * - spread, typical
     - 0.544
     - 0.439
     - 0.525
   * - spread, fast
     - 0.344
     - 0.264
     - 0.332

The clock path is longer than the data path by the clock mux and the tree,
so the capture flops sample about 0.8 ns after the middle of the data eye at
slow. That moves margin from the hold side to the setup side of the 3.0 ns
window and does not enter the spread, which counts only variation.

Port-net capacitance
~~~~~~~~~~~~~~~~~~~~

Every receive port net runs from the board through a bond pad
(``bondpad_70x70``) to the ``pad`` pin of its ``sg13g2_IOPadIn``. The terminal
sits on the bond pad and the pad pin abuts it, so the net has no routed wire.
The bond pad is one net from Metal2 to TopMetal2, 70 x 70 um on each layer,
with no Metal1 and nothing beneath it in the GDS. Layers tied together shield
one another, so the stack counts once, as its lowest plate to the substrate
plus the fringe at its edge. The pad's Liberty pin capacitance already holds
the pad cell's ESD diodes and its own pad metal.

.. list-table:: Capacitance of one receive port net at nominal, pF
   :header-rows: 1

   * - part
     - derivation
     - pF
   * - pad cell devices (ESD diodes, input stage)
     - the kit's netlist of the cell in a small-signal simulation, typical
       corner, pad biased from 0 to 3.3 V
     - 0.105 to 0.124
   * - pad cell metal on the pad net
     - Metal2 bus of 1,206 um2 over Metal1 of other nets, under the Metal3
       supply rails and over the substrate, and 795 um of edge
     - 0.10 to 0.15
   * - pad pin in Liberty (the two rows above)
     - ``sg13g2_IOPadIn`` pin ``pad``, range over the bias
     - 0.195 to 0.244
   * - bond pad
     - Metal2 plate, 4,900 um2 at 18.1 aF/um2 (0.089), and edge, 280 um at
       44.7 aF/um for Metal2 and 41.8 aF/um for TopMetal2 (0.024)
     - 0.11
   * - terminal, routed wire, neighbors
     - the terminal is the bond pad's own Metal5, there is no wire, and the
       neighboring bond pads couple below 1 fF
     - 0
   * - on the die
     -
     - 0.33

The plate and edge figures are the kit's technology LEF's. The Liberty
figure exceeds the devices alone by about 0.1 pF, which is what the cell's
pad metal gives, so we read the pin capacitance as including that metal. The
package and the board lie in front of the pin, inside the buf_2's edge.

Sign-off's extraction gives the port nets the pin alone (0.22 pF). The table
scripts therefore add the bond pad to every input net that the parasitics
leave bare, as a small SPEF of their own, at 0.11 pF scaled by the corner
factor of the SPEF that is read (0.123 pF at slow, 0.097 pF at fast),
because the timer does not count ``set_load`` on a port for its own driving
cell. The layout flow's extraction gives every port net 1.62 pF, which is not
physical: it takes the LEF pin shapes and obstructions as wires, so each
layer of the bond pad counts as a plate of its own (0.31 pF), the Metal5
terminal as a plate over the bond pad's own obstruction (0.38 pF), and the
pad cell's 70 x 3 um pin strips, which lie inside the cell's obstruction on
every layer, get 0.93 pF. The flow's routed stages therefore time a copy of
their SPEF without the port nets, as sign-off does. Both figures are listed
per net in the second table of the per-port skew tables.

Output timing budget
--------------------

``tx_data`` and ``tx_valid`` must change within ±1.5 ns of the falling edge of
``tx_clk`` at the pins, into 10 pF. That leaves the DAQ 3.5 ns on each side
of its rising-edge capture, provided ``tx_clk`` keeps a 50% duty cycle.

Every output uses ``sg13g2_IOPadOut16mA``, so data and clock see the same
pad. 10 pF is above the pad's ``max_capacitance`` (2.1 pF at slow, 6.5 pF at
fast) but inside its delay tables, which reach 15 pF. The 4 mA tables end at
exactly 10 pF and would leave nothing for the wire. Each output pad's outside
pin is listed under ``[[timing.macro_pin]]`` in the sign-off configuration,
with that reason, so that sign-off holds the load to the tables' range.

The output register and the tx_clk driver (``evb_clock_inv``) share one
clock branch, so the tree down to the branch's root buffer is common to both
and OCV on it cancels. What is left is one flop against one inverter, the
three leaf buffers against each other, and one pad's rising edge against
another's falling edge. At 10 pF the pad rises in 4.24 ns and falls in 4.05
ns at slow (1.81 and 1.49 ns at fast), so rising data lags tx_clk's falling
edge by the difference.

.. list-table:: Output budget as planned, data change after tx_clk's falling edge at the pin, ns (derived from the Liberty tables)
   :header-rows: 1

   * - term
     - slow
     - fast
   * - clock-to-Q (0.55) against the inverter (0.11), and wires
     - +0.45
     - +0.19
   * - pad, rising data against falling clock
     - +0.19
     - +0.33
   * - OCV, 5% on both paths, latest data
     - +0.44
     - +0.18
   * - skew between the branch's leaves
     - ±0.05
     - ±0.05
   * - latest change
     - +1.13
     - +0.75
   * - earliest change (falling data, OCV the other way)
     - -0.06
     - -0.04
   * - limit
     - ±1.5
     - ±1.5

The planned window sits about 0.5 ns late of center, with 0.37 ns to spare
at slow. A delay in the tx_clk driver would move it toward the center, but
the signed-off layout did not need one (see the measured figures below).

The rising edge of ``tx_clk`` at the pin comes from the falling edge of
``clk_core`` in the core, so ``tx_clk``'s duty cycle follows ``clk_core``'s.
The ``clk_core`` stage was first set for a sharp board edge, and gave
``tx_clk`` 4.86 ns high at slow (run 007). With the buf_2 edge the pad's
falling delay grew, and the stage was cut to one NAND4 and NOR4 pair to give
the tester inputs hold in shift (run 010), so at 100 MHz ``tx_clk`` is now
high for about 4.2 ns at slow and 4.4 ns at fast, and the DAQ keeps more
than 4.0 ns on each side of its capture edge at every corner, against the
3.5 ns derived above. At 111 MHz ``tx_clk`` is high for 3.722 ns at slow
and 3.948 ns at fast, and the DAQ keeps at least 3.601 ns against 3.0 ns
(run 033). These figures take ``clk_core`` at 50% at its pin. A duty error of the
source passes to ``tx_clk`` one for one.

The output table reports the pin window, ``tx_clk``'s high and low times and
the DAQ's margin on each side, at every corner. On the signed-off layout it
gives the following, into 10 pF with 5% derates:

.. list-table:: Output window of release 4.2 at 100 MHz, planned and measured (run 033, sign-off's parasitics), ns
   :header-rows: 1

   * - figure
     - planned, slow
     - slow
     - typical
     - planned, fast
     - fast
     - limit
   * - latest change after tx_clk's falling edge
     - +1.13
     - +1.042
     - +0.827
     - +0.75
     - +0.662
     - +1.5
   * - earliest change
     - -0.06
     - -0.121
     - -0.055
     - -0.04
     - -0.040
     - -1.5
   * - ``tx_clk`` high / low at the pin
     - 4.8 / 5.2
     - 4.222 / 5.778
     - 4.355 / 5.645
     - 4.7 / 5.3
     - 4.448 / 5.552
     -
   * - DAQ margin before / after its capture edge
     - 4.0 / 4.7
     - 4.736 / 4.101
     - 4.818 / 4.300
     - 4.5 / 4.5
     - 4.890 / 4.408
     - 3.5

At slow the measured window is centered about 0.46 ns late and has 0.458 ns
to spare. The board driver does not enter it, since ``tx_clk`` and the data
leave through the same kind of pad from the same clock branch. The window
itself does not depend on the core period, but the DAQ's margins do, since
its capture edge lies half a period from the window's center. At 111 MHz the
DAQ keeps 4.236 / 3.601 ns at slow, 4.318 / 3.800 ns at typical and
4.390 / 3.908 ns at fast before and after its capture edge, against the
3.0 ns that half of the 9.0 ns period less 1.5 ns leaves (run 033). Every
output's window at each corner and grade is in
``doc/tables/output_table_*.txt``.

Status pins
~~~~~~~~~~~

``stat_link``, ``stat_drop`` and ``stat_error`` are quasi-static. They change
at most once a core cycle, and are read by slow logic on the board, so they
are timed as asynchronous outputs with a bounded maximum delay of one core
period and no clock relation.

Timing closure
--------------

Last repair stage
~~~~~~~~~~~~~~~~~

The last repair stage (``flow/eco.tcl``) times wires extracted by the open
extractor from the routed layout (``flow/extract.tcl``), with the
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one, as
sign-off scales its own. The router's own extraction read wire resistance
about a third lower than the open extractor on the same routed layout, and
one merger path 0.23 ns optimistic at slow, so repairs on those wires would
leave ends that sign-off fails (run 018).

Every register and macro end whose hold slack lies under 0.12 ns
(``ECO_HOLD_MARGIN``) in any scene is padded, and only those ends. We want
sign-off to read at least 0.05 ns there. On release 1.1 the stage's
extraction read hold up to 0.038 ns better than sign-off at the ends that
sign-off put under 0.3 ns, and on the first release 4.1 candidate a map SRAM
data input padded to the earlier margin of 0.09 ns read 0.061 ns after the
stage's own reroute and 0.037 ns at sign-off, whose extraction put 12 fF
less on the flop's long output net (run 028). Without the restriction to the
ends that miss the margin, the repair padded 1,118 ends on release 1.1's
routed layout, where 13 cells met the margin (run 018). Register ends under 0.2 ns of
setup slack at slow (``ECO_SETUP_MARGIN``) are repaired too, because the
earlier stages repaired on estimated wires, and release 1.1's functional
setup slack of +0.155 ns (run 014) left little room for the delay that hold padding
and the trims add. Paths from and to board ports keep the budgets of their
constraints and are left out of both repairs. On release 4.2 the stage
added 359 cells, 350 hold buffers and 9 setup buffers, 340 of them
``sg13g2_buf_1`` (its report ``reports/final.txt``), and sign-off read the worst hold end at +0.105 ns and the
worst setup end at +0.158 ns (run 033). Hold and setup before and after the
repairs are written to ``reports/11_eco_hold.txt``.

The capture trim sizes each port's falling-edge capture inverter and
rising-edge buffer, which set the two capture windows against each other,
and weighs two margins. The per-port spread must stay within the
specification's 0.6 ns, and sign-off's ``clocks`` check holds the capture
flops within 0.6 ns of their clock's mean arrival. The falling-edge flops
lie farthest from that mean, so a size that narrows the spread can push them
out of the clock check. For each port the stage measures both figures at
slow for every choice of the inverter (five sizes, ``CAPTURE_INVERTERS``),
the rising-edge buffer (five sizes, ``CAPTURE_RISE_BUFFERS``) and the last
buffer of the branch's chain (``sg13g2_buf_2``, ``buf_4`` or ``buf_8``), 75
choices for each port. The spread is timed as the per-port table times it,
with the bond pads added, and the distance as sign-off's check takes it,
each arrival midway between early and late and counted from its own clock
edge.

The router's timer reads both figures low against the timer of sign-off and
of the per-port table. On release 1.1's final layout with sign-off's
parasitics the latter read the spread 0.018 to 0.038 ns higher (median
0.034) and the distance 0.007 to 0.009 ns higher (median 0.008), so the trim
adds the medians (run 018). These offsets were not measured again. On
release 3.0 the trim's estimates put ports 0 and 2 1 to 2 ps over the
0.585 ns spread goal, where the per-port table read 0.579 ns on both (run
022).

The trim keeps the sizes that the clock tree stage gave (``sg13g2_inv_4``,
``sg13g2_buf_8`` and a chain ending in ``sg13g2_buf_8``) wherever the spread
margin is at least 15 ps and the clock margin at least 27 ps
(``CAPTURE_HELD_CLOCK_MARGIN``), because a change of size moved the margins
between netlists (run 028). Elsewhere it takes the choice whose smaller
margin is the largest, warns when that margin is under 15 ps and lists such
a port in ``reports/final.txt``. The margins of every choice are written to
``reports/11_eco_capture_trim.txt``.

.. list-table:: Capture trim of release 4.2 at slow, ps (run 033)
   :header-rows: 1

   * - port
     - sizes
     - spread margin, stage / sign-off
     - clock margin, stage / sign-off
   * - 0
     - held
     - 26 / 31
     - 140 / 141.0
   * - 1
     - held
     - 24 / 30
     - 153 / 154.5
   * - 2
     - held
     - 20 / 26
     - 155 / 157.0
   * - 3
     - held
     - 25 / 30
     - 156 / 157.3

The stage records every dont_touch cell before it starts and stops if one
has changed master or place at the end. The trimmed capture cells and the
resized second-level receive tree buffers are the only exceptions.

Verification
------------

The testbench has twelve runs, each named by its plusarg:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``test=workload``
     - all four ports at full rate on nominal clocks, for throughput and the
       power activity
   * - ``test=random``
     - random traffic from board times 4,000 ticks before the timestamp wrap
       and across it
   * - ``test=resets``
     - ``rst_n`` and port resets from a random start state, alone and
       together
   * - ``test=port_reset``
     - port resets on backed-up queues and port 0 resetting itself
   * - ``test=window``
     - vetoes and coincidence numbers at the release cycle, and
       ``WINDOW_TIME`` changes under saturated ports
   * - ``test=merge``
     - time-outs, late ports, markers only, configuration data of every
       top-bit pattern, and offset board and core clock rates
   * - ``test=status_phase``
     - lone pulses at every phase of the status stream, for the fixed latency
   * - ``test=link_stop``
     - board clocks stopped mid-record and returning, and the time-out flag
       on ``stat_error``
   * - ``test=config``
     - register and map writes, refused values and writes during the map sweep
   * - ``test=errors``
     - parity, frame, format and full-queue drops with their counts
   * - ``test=test_mode``
     - every port with ``test_mode`` high and ``scan_en`` low (see Test mode)
   * - ``test=coincidences``
     - neighbor pairs at full rate, enough to carry status word 4 past 2^14

Every run compares the output with its expected records and status words,
and asserts that no DAQ output changes while ``tx_clk`` is high. The same
twelve runs use the 9.0 ns case set at the 111 MHz grade (see Grades). In
release 4.1's run (run 029) all twelve runs passed on the RTL in 15.7 s at
100 MHz and 18.5 s at 111 MHz, and the gate simulation passed 24 of 24 on
the synthesized and final netlists, each from three random start states and
from all ones:

.. list-table:: Function checks of release 4.1 (run 029, the same at both grades)
   :header-rows: 1

   * - figure
     - value
     - the specification's limit
   * - line coverage
     - 100% (669 of 669)
     - 90%
   * - branch coverage
     - 100% (245 of 245)
     - 90%
   * - mutants caught, all
     - 28 of 30 (4 more proven equivalent)
     - 85%
   * - mutants caught, control logic
     - 20 of 20 (3 more proven equivalent)
     - 70%
   * - planted faults caught
     - 8 of 8
     -

The planted faults are a window register without its reset
(``window_broadcast_reset``, caught by the four-state reset check), a
fragment left uncounted and a record written before the receive side is
ready, status word 0 still reading revision 2, a late pulse on port 2 that
does not set ``stat_drop``, a link time-out that does not set
``stat_error``, a veto that sets ``stat_drop``, and the DAQ outputs
launched on the wrong edge. Each is a patch in ``tests/cases/checks`` that
sign-off applies to a copy, and each must fail.

The two survivors of the mutant check in run 029 are mutant 7, a lost reset
on ``u_core.u_window.broadcast_height``, and mutant 8, which sign-off
describes as ``u_core.u_status.g_word[10].g_counter.u_gate.clk inverted at
pin CLK of u_core.u_merger.g_port[0].u_count_gate.u_cell``
(``rtl/evb_clock_gate.sv`` line 10). Mutant 7 is always loaded before it is
read, the four-state reset check reads every register while ``rst_n`` is
held and fails on it, and a proof shows that it reaches no output with
``scan_en`` low (see Mutants 7 and 31). Sign-off counts only the testbench,
so it still survives. Mutant 8 inverts the clock of port 0's empty-count
gate, so the count loads on the falling edge, runs a cycle ahead of the
rising-edge logic that reads it, and port 0 times out a cycle early. The
testbench's time-out checks accept that, but the pin comparison below sees
``stat_link[0]`` fall a cycle early in four of its 28 runs (``merge`` and
``link_stop`` at both grades), and ``tests/cases/checks/bad_pins.py`` applies
the mutant (``count_gate_clock_inverted.patch``) and must see it differ.
Mutant 31 survived the mutant check of release 2.0 (run 019), and the check
of releases 4.0 and 4.1 proves it equivalent (runs 026 and 029). The
documents of releases 4.0 and 4.1 still named mutants 7 and 31 as the
survivors (EVB design review, Q11).

Pin comparison
~~~~~~~~~~~~~~

Sign-off's ``equiv`` compares the netlist only with the RTL of the same
release, and the bench accepts a window of cycles for some outputs, so
neither would see an output moved by one cycle. ``scripts/compare_pins.py``
therefore simulates release 3.0's RTL (commit 25b058d) and the current RTL
under the locked testbench on all twelve runs and the idle case at each
grade (28 runs), records every change of every ``evb_chip`` port with its
time, and fails on any difference. It runs in CI and in the project's own
checks after sign-off, and it fails on a copy of the RTL in which
``stat_drop`` rises one cycle late
(``tests/cases/checks/stat_drop_one_cycle_late.patch``). That copy differs
on 6 of the 28 runs, and the locked bench still passes 4 of them. The
comparison covers the bench's runs, not every input sequence.

Gate proofs
~~~~~~~~~~~

The gate proofs cover every input sequence. They show, for
the merger, the queue and the window, whose gates of Scan and clock gating
came after release 3.0, that release 3.0's unit (commit 25b058d) and the
current unit give the same outputs in every cycle after reset for every
input sequence, with ``scan_en`` low. Each proof is a miter that holds both
units on shared inputs and asserts the comparison. Every result must be
unbounded, by k-induction or by PDR.

.. list-table::
   :header-rows: 1

   * - unit
     - outputs compared
     - engine
   * - ``evb_merger``
     - all 14 outputs in every cycle, the data outputs
       (``lookup_pixel``, ``config_record``, ``merged_record``,
       ``ref_time``) included
     - k-induction, closes at length 2, base case to depth 6
   * - ``evb_queue``
     - ``head_valid``, ``port_reset_busy``, the six count increments and the
       drain pop in every step, ``head_record`` while ``head_valid`` is high,
       and the type bits that the flush count reads on a drain pop
     - k-induction, closes at length 1, base case to depth 44
   * - ``evb_window`` with its ``WINDOW_DEPTH`` entries
     - all ten outputs in every cycle, ``release_record`` and
       ``oldest_time`` included
     - signal correspondence, then PDR (frame 7)

The merger and the window agree on their data outputs in every cycle, so
their readers need no read condition of their own. The queue's head record
is compared only while it is valid at the output, but the proof's invariant
holds both copies' head registers equal in every step. Inside the window an
entry's compare flags (``crosstalk_pair``, ``coincidence_pair``,
``smaller``) now load on a gated clock, while release 3.0 loaded them every
cycle, so after a write the new entry holds a flag that the old one
recomputes. The window is therefore proven as one unit with its entries, and
the flags are held equal only with ``gather_valid``, since the window reads
them only under ``accept``.

Each induction is strengthened by invariants, which are asserted and therefore
proven with the outputs. In the merger every register that both copies have is
equal, and the registers of the new merger alone (``in_fresh``,
``timed_last``, ``floor_fresh``) are plain delays that the induction window
already covers. In the queue every register and gate latch of the old copy
equals its partner in the new one (the latches after the first ``clk_core``
edge), and the new pop pointer's Gray copy is the Gray code of the pointer. In
the window every register pair is equal, the flags as above.

**Clock gates.** The merger and window proofs run on one clock. There the
latch of ``sg13g2_slgcp_1`` is transparent while the clock is low and the
gated flop samples on the rising edge, so a gated register loads at exactly
the edges whose cycle has the enable high, with ``scan_en`` low. The merger's
job reads the gate wrapper as a black box and moves each gated register onto
the clock with the gate's enable as its load enable. It stops if a gated
clock drives anything but a register's clock pin, if a gate sits on another
gated clock, or if it finds no gated register, so a change of the gating
style stops the job rather than passing unseen. The window's jobs replace
the wrapper with a formal model (``clk && (enable || scan_en)``) and tie the
clock high. Every gated clock net then carries its load enable, and the jobs
stop if any flop or latch is left that the map does not take. The queue has
two clocks. Its gate is modelled as the kit's cell, a latch open while
``CLK`` is low and an AND gate, and every gated flop runs on its real gated
clock.

**Clocks and resets of the queue.** ``rx_clk`` and ``clk_core`` are free
inputs that the solver may toggle in any step, so every order of edges of
the two asynchronous clocks is covered, simultaneous edges included.
``rx_rst_n`` and ``core_rst_n`` are asserted until each clock has had a
rising edge and are free afterwards, each on its own. The synchronizers are
plain flops. Metastability is not modelled, since the proof compares two
queues whose synchronizers are the same, and the crossings are judged by
sign-off's ``crossings`` check. The merger is reset in the first cycle only,
and the window's ``rst_n`` is low in the first cycle and free afterwards.

**SRAM.** The contents of the queue's macros are not modelled. Each macro
returns a free value in every step, the same value in both copies, which
covers any contents and any read timing. This is sound because the proof shows
in every step that both copies drive the same write enable, write address,
write data, read enable and read address to each macro, and the copies share
their clocks. The read data register and its gate in ``evb_queue_ram`` are
real logic, and the pointers have their real widths.

**Assumptions.** Where a gate relies on what another unit drives, that
property is an assumption of this unit's proof and an assertion proven on
the unit that drives it.

.. list-table::
   :header-rows: 1

   * - assumption
     - assumed by
     - proven by
   * - a port's ``head_record`` changes only at an edge after which that
       port's ``head_fresh`` is high
     - merger
     - queue, property ``queue_head_fresh``
   * - ``head_record`` is 0 while the core is in reset
     - merger
     - structure: the queue's head register clears on ``core_rst_n``,
       which is the merger's ``rst_n``
   * - ``merged_valid`` is never high in two consecutive cycles
     - window, job ``entry_y_reset`` alone
     - merger: ``merged_valid`` never rises within 3 cycles of its last
       pulse
   * - ``scan_en`` is low
     - every unit
     - none, since it defines functional mode (``test_mode`` reaches none
       of these units), and shift is checked by the scan shift simulation

The queue also proves ``queue_head_hold`` (a valid head that is not popped
keeps its value), which the merger's proof does not need. ``head_fresh`` is
a new port with no counterpart in release 3.0, and the merger's proof takes
it as the queue guarantees it. Every other input of every unit is free in
every cycle.

The ``in_fresh`` term of the merger's key gate enable is redundant for the
queue as it is built, and a proof that assumed the stronger head hold passed
without it. The term stays, because under the weaker assumption that the
proof makes the key gate needs it, and the proof fails on that patch.

**Faults that must fail.** Each unit carries patches with a deliberate fault
(``bad_*.patch`` beside its jobs), and each must give a counterexample.

.. list-table::
   :header-rows: 1

   * - unit
     - fault
     - counterexample
   * - merger
     - ``merged_valid`` one register late
     - step 4
   * - merger
     - the key gate's enable without ``in_fresh``
     - step 4
   * - merger
     - a decision slot of three cycles instead of four
     - step 4
   * - queue
     - ``head_valid`` one register late
     - step 37
   * - queue
     - ``head_fresh`` one register late
     - step 37
   * - queue
     - the pop pointer's gate without ``drain_done``
     - step 41
   * - queue
     - the fetch pointer's gate without ``read_issue``
     - step 33
   * - window
     - ``release_valid`` one register late
     - step 4
   * - window
     - an entry's state gate without ``compare_load``
     - step 3

**Where it runs.** Each unit's jobs, miter and bad patches stand in
``tests/formal/<unit>`` (``merger``, ``queue``, ``window``).
``scripts/prove_gates.py`` takes release 3.0's RTL from git, prepares both
copies beside each unit's jobs and runs them, four at a time with a limit of
600 s each. The window is proven at the depth that the chip builds. The
script elaborates ``evb_chip``, counts the entries of ``u_core.u_window``
(24) and passes the count to every window job as ``WINDOW_DEPTH``, which the
miter does not default. Before each window proof it elaborates that job's
own miter and fails the job if either copy holds another number of entries.
``tests/cases/checks/bad_window_depth.py`` fixes the miter at 16 entries and
must see all three window jobs fail (CI step
``gate_proofs_depth_bad_input``). It fails on a missing unit, a missing
reference commit, a missing tool, a job that is not in prove mode, a
time-out and every result but PASS. With ``--bad`` it passes only when every
patch gives a counterexample. CI runs both as the steps ``gate_proofs`` and
``gate_proofs_bad_input``, and the project's own checks after sign-off run
them again at each grade. In run 029 the five jobs passed in 42 s with four
at a time (merger 25.5 s, queue 30.8 s, the window's three jobs 18.2 to
32.4 s), and the nine bad runs failed as they must in 41 s.

The equivalence checker was tried first, on the merger, and could not serve.
It pairs registers by name and structure, so a gated register whose old
design reloads every cycle is left without a partner, and it takes no
assumption on the inputs, so it reports differences from head records that
no queue drives. The tools folder's README gives its result and names the
tools that run the proofs.

The proofs leave some things unchecked. They model the queue's
synchronizers as plain flops and read none of the RTL's own assertions, and
the queue's reachability (cover) run is not part of the check (EVB design
review, Q9). Up to commit e242c4f the window's depth was set by hand in its
miter (Q7).

Mutants 7 and 31
~~~~~~~~~~~~~~~~

Sign-off's mutants 7 and 31 each take the reset off one window register:
``u_core.u_window.broadcast_height`` and ``g_entry[4].u_entry.y``. Neither
reaches an output with ``scan_en`` low, and two more window jobs prove it,
each comparing
the current RTL with a copy in which that one flop has lost its reset and
starts from a free value.

.. list-table::
   :header-rows: 1

   * - job
     - mutant
     - proven
     - result
   * - ``broadcast_height_reset``
     - 7
     - every output equal in every cycle, with ``broadcast_height`` equal
       from its first load on
     - PASS, frame 8
   * - ``entry_y_reset``
     - 31
     - every output equal in every cycle, with entry 4's ``y`` equal while
       the entry is stored, given the merger's record spacing
     - PASS, frame 7

Without that relaxation each job fails in the reset cycle, which shows that
the copy really starts from a free value. The proofs do not change
sign-off's mutant count, which counts bench runs alone.


Own checks and misses
~~~~~~~~~~~~~~~~~~~~~

``make signoff`` runs sign-off at each grade and then the project's own
checks on the final layout (``scripts/signoff_checks.sh``): the per-port,
output and clock tables at every corner, the scan shift check, the
four-state reset check on the RTL and the final netlist, the power split,
the pin comparison, the gate proofs, the latency probes, the floorplan
rules, the spare list, the space beside wide TopMetal2 lines and the IR
drop, each with a bad input where it judges a figure. Release 4.2 passed
all 28 at each grade (run 033). A miss of the project's own checks stands in
``signoff/pending`` under a key without a colon, with its figure, for as
long as it lasts, and sign-off reads such rows as the project's own.
Release 4.2 has none.

Sign-off's DRC runs the kit's deck without its recommended rules, so
``scripts/wide_space.py`` reads the recommended rule TM2.bR on the final
GDS: at least 5.0 um of space beside a TopMetal2 line wider than 5.0 um,
where the parallel run is more than 50.0 um. It merges the TopMetal2 shapes
that do not touch the seal ring, finds the parts of lines wider than 5.0 um
by shrinking them by half that width and growing them back, and takes every
gap of less than 5.0 um between any TopMetal2 edge and an edge of such a
part, facing each other. Gaps that touch are merged, and a gap longer than
50.0 um along its run is a miss. The check stops with an error on a layout
without TopMetal2 or with the kit's inductor marker, inside which the rule
does not apply. On release 4.1's GDS it finds the two gaps between the ring
lines, at (1200.72, 365.78) and (1200.72, 2696.02), 4.0 um wide and
1,668.16 um long, and on release 4.2's none (run 032). Its bad input
(``tests/cases/checks/bad_wide_space.py``) draws nine small layouts, four
with a miss, four that keep the rule or fall outside it and one without
TopMetal2, and expects each verdict and place. It runs in CI and in the own
checks. The kit's deck, run on its TopMetal2 table alone with its
recommended rules, reports no TM2.bR marker on release 4.1's GDS, since its
separation check is shielded and each wide part's own edge lies on the
edge it shields (run 032).

Sign-off names
--------------

The level is ``evb`` and the top module ``evb_chip``. The modes are ``func``
(first) and ``shift``, and the corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The sign-off limits are those of
this specification. Skew, insertion delay, the per-port and output tables,
utilization and the two latencies are measured by the project's own scripts,
and every other check by the sign-off command.

The design is flat, so the whole 3% IR budget belongs to this level, and
flat timing across a hierarchy does not apply.

Change history
--------------

A release is named by its commit and its release run. The run records in
``runs/`` give each release's figures in full, and the EVB integration
notes say how each release is built from its own commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
     - change
   * - 1.0
     - b8484e8
     - 012
     - first release
   * - 1.1
     - 714177f
     - 014
     - capture branches of their own, per-port spread met
   * - 1.2 (revision 1)
     - 69bfd62
     - 017
     - link time-out sets ``stat_error``, design revision in status word 0,
       as an ECO on release 1.1
   * - 2.0
     - 90b1281
     - 019
     - second base layout with spare cells and the revision on tie cells
   * - 2.1 (revision 3)
     - cdfc7e3
     - 021
     - ``stat_drop`` set only by full-queue drops and late pulses, by metal
       and vias on release 2.0
   * - 3.0
     - 25b058d
     - 023
     - revision 3 in the sources, one layout at 100 MHz and 111 MHz
   * - 4.0
     - 631163c
     - 026
     - clock gates and power recovery, core power 18.8% below release 3.0
   * - 4.1
     - 22f6b51
     - 029
     - idle enable of the head copies, gate proofs, receive strip and
       receive spare groups
   * - 4.2
     - 6c573e4
     - 033
     - the core ring's lines 5 um apart, the kit's recommended TM2.bR
       kept and read by an own check

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 57fe4c6 ("Give each balancing stage its own tie
cells and keep the reset bypass a cell"). From there on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in a run record. The frozen outline is the one of run 002 and every later
run:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 2401.00
     - 3059.00
     - 7.345
   * - core
     - 1640.16
     - 2298.24
     - 3.770

.. list-table:: RTL changes since the freeze, with the runs that built them first and released them
   :header-rows: 1

   * - commit
     - runs
     - change
   * - f76a5f4
     - 010, 012
     - ``evb_edge_balance`` retuned for the buf_2 board edge and the bond
       pad, with its kind as a parameter. The frozen stages gave a per-port
       spread of 1.25 to 1.31 ns at slow on the run 007 layout.
   * - 33eaca3
     - 018, 019
     - revision 1 merged into the sources as released in release 1.2
   * - ac9b01d
     - 018, 019
     - the design revision on tie cells (``evb_revision``), reading 2
   * - d2615e0
     - 022, 023
     - revision 3 merged into the sources as released in release 2.1,
       reading 3
   * - 2252da0
     - 025, 026
     - release 4.0's clock gates, each enable the condition under which its
       register can change, so that every pin stays as in release 3.0 cycle
       for cycle
   * - 06c38c7
     - 027, 029
     - the merger's head copies opened on the queue's new ``head_fresh``,
       and the merger's per-port registers moved into their generate blocks

The gate proofs hold every enable of 2252da0 and 06c38c7 against release
3.0's units (Verification, Gate proofs).

Release 1.0
~~~~~~~~~~~

Release 1.0 passed sign-off with 29 checks and the project's own checks 16
of 17 (run 012). The miss was the per-port spread at slow, 0.609 and
0.612 ns on ports 0 and 2 against 0.6, with the capture flops on the
receive trees about 1.2 ns of clock path below the pad. Its GDS holds its
write dates, so a rebuild of b8484e8 gives another checksum.

Release 1.1
~~~~~~~~~~~

Release 1.1 took the capture flops off the receive trees onto branches of
their own at the mux outputs, started every receive stage at its own pad,
set the tree's skew bound back from 0.2 to 0.4 ns, and trimmed the capture
cells by the spread (run 013). The spread at slow came to 0.570 to
0.585 ns, the latest ``clk_core`` flop moved 0.31 ns earlier to 2.679 ns,
and sign-off passed with ``lock`` and the own checks 17 of 17 (run 014). The
GDS is written without dates from this release on. Its chains held 1,602,
1,602, 1,602 and 1,601 of 6,407 flops, and 29 of 30 mutants were caught.

Revision 1
~~~~~~~~~~

Revision 1 (release 1.2) adds one rule to the status pins: a link time-out
of a port in the merge also sets ``stat_error``, and status word 0 bits 15:10
carry the design revision, 1 from then on. It was made as an ECO on release
1.1's final database, with release 1.1's RTL, constraints and layout
scripts left as they were. The RTL change was two patches in ``eco/`` (the
flag and the revision) and the model and bench changes two more, applied to
a copy of the sources whose synthesis was the reference of the equivalence
check. The layout change was a gate patch drawn by hand into runs of filler
cells: four gates and a register for the flag and one gate for the revision
bit, which synthesis had folded into the status logic as a constant. The
register joined scan chain 2 after ``stat_error``. Its clock leaf took three
trials, since the nearest leaf of any depth raised ``clk_core``'s skew to
0.646 ns and the nearest leaf of the right depth, which clocked two queue 2
SRAMs 1 mm away, missed hold into their address pins by 0.163 ns (run 016).

The release run signed off release 1.1 and revision 1 from one ``make
signoff`` (run 017). Revision 1 added 6 cells against at most 10 and
rerouted 28 nets against at most 28, moved no start cell, and left every
table as release 1.1's but for 0.38 ns less shift-mode slack on the
``stat_error`` pin and one more flop on ``clk_core``. The revision 1 bench
added its cases to ``test=link_stop`` and stayed at twelve runs, and the EVB
design review lists what it covers (Revision 1). The patch series, gate
patch stage and configuration are in commit 69bfd62 only. Revision 1's
function is part of the sources since release 2.0.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a second base layout with exactly the function of revision 1,
with the revision on tie cells (reading 2). A second fix made as revision 1
was would have stacked another patch series and another hand-drawn patch on
the first, with no help from the layout, so release 2.0 started again from
the sources and added what metal-only fixes need: the revision ties and 31
spare groups on a grid over the core (Spare cells). The last repair stage
moved to the open extractor, padded hold only where it missed its margin of
then 0.09 ns, and weighed sign-off's ``clocks`` margin beside the spread in
the capture trim, and every buffer on a receive mux output moved beside its
mux (Timing closure, Clock trees). The trials are in run 018. For later
revisions the metal-only stage of the EVB integration notes (Metal-only
changes) takes the place of a gate patch, and it changes only connections
and wires.

In the release run (run 019) the groups took 651 cells (527 spares and 124
ties), 1.80% of the 36,088 placed cells, the farthest ``clk_core`` register
lay 323.8 um from a group (``u_core.u_queue1.event_inc[1]``), func setup was
+0.158 ns and hold +0.091 ns, and the spread at slow at most 0.579 ns.
Sign-off's ``clocks`` margin on port 3 (23 ps) stayed under release 1.1's
27 ps. A metal-only revision 3 trial passed sign-off on the same layout.

Revision 3
~~~~~~~~~~

Revision 3 (release 2.1) narrowed ``stat_drop`` to records lost to a full
queue and late pulses, as evb_framer and evb_status describe, because every
counted drop set it within the first second of a TES run. It was made on
release 2.0's final layout by metal and vias alone, with the sources left as
release 2.0's and the RTL change as a patch whose copy was the reference of
the changed layout. No net of release 2.0's flag cone carried the new set of
words alone, so the cut was the flag register's D pin, and ten gates of one
spare group (group 11, 137 um from the flag register) made the whole next
state again:

.. code-block:: text

   loss_low_01   = NOR2(count_inc[9], count_inc[13])       nor2
   loss_low_23   = NOR2(count_inc[17], count_inc[21])      a22oi, pairs joined
   loss_low_45   = NOR2(count_inc[25], count_inc[29])      a22oi, pairs joined
   loss_67       = OR2(count_inc[33], count_inc[37])       or2
   loss_low_67   = INV(loss_67)                            inv_2
   loss_0123     = NAND2(loss_low_01, loss_low_23)         nand2
   loss_low_4567 = AND2(loss_low_45, loss_low_67)          and2
   clear_low     = INV(flag_clear)                         inv_1
   next_low      = A21OI(stat_drop, clear_low, loss_0123)  a21oi
   next          = NAND2(next_low, loss_low_4567)          nand2

The stage found the flag register and its inputs by their nets, took the
nearest group with every gate free, took each input from the copy of its
register's output (the net itself or a buffer's copy) with a pin nearest
the group,
and left the eight gates of the old cone driving a next-state net without
load. Nets that lost a pin were routed anew, while nets that only gained a
load kept their wires, since routing them anew in the first trial ran long
new routes beside clock-tree wires (run 020). No cell was added, moved,
resized or removed, 26 nets were rerouted, func setup and hold stayed at
+0.158 and +0.091 ns, and one line of the clock table moved by 0.05 ps
across its rounding, which ``signoff/pending`` listed in that release (run
021). The EVB integration notes list the spares and the old gates (Revision
3 (release 2.1)). The metal-only stage and its configuration are in commit
cdfc7e3, and its hold-delay and diode branches were never exercised.

Release 3.0 and the 111 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new base layout with revision 3's function in the sources,
signed off at two grades from one final database (Grades). No RTL change and
no multicycle path was needed for 9.0 ns. Two layout steps changed, each for
a reason found in run 022: the spare groups were held at release 2.0's 31
places while the new netlist was placed, with one more beside the map unit,
and the receive trees of ports 0 and 3 lost their trunk buffer, which raised
sign-off's ``clocks`` margin on port 3 from 27 ps on the first candidate
(run 022; release 2.0 read 23 ps) to 104.5 ps in the release run (run 023).
Shift's reset bound went from 10 ns to the grade's period. The candidate
took
71.4 mW at 100 MHz and 74.6 mW at 111 MHz (run 022), and the release run
passed 32 checks and 19 own checks at each grade (run 023). Release 3.0's
power was split by unit in run 024.

Release 4.0
~~~~~~~~~~~

Release 4.0 took core power out of release 3.0 with the same function, pins
and targets. Run 024 found 10.18 mW of release 3.0's 18.19 mW core in
registers, most of it on ungated clocks, so clock gates went onto the
merger's, window's and queues' registers that loaded their own value in
most cycles, every scan chain was made to end on a spare flop after three
``scan_out`` pads had toggled with the DAQ data, and the last stage gained
power recovery (run 025). The core took 14.775 mW at 100 MHz and 15.394 mW
at 111 MHz, 18.8% and 18.7% below release 3.0 against the 10% asked, with
every pin the same as release 3.0's cycle for cycle on the bench's runs
(run 026). Its head copies loaded in every idle cycle, which release 4.1
mended, and its chains held 1,623, 1,622, 1,623 and 1,622 flops.

Release 4.1
~~~~~~~~~~~

Release 4.1 is a new base layout with release 4.0's function, pins and
targets. The outline, pad ring and pin order, SRAM places, the tx branch of
the ``clk_core`` tree, the ``clk_core`` spare places and the revision ties
are release 4.0's, except that spare group 18 stands two rows lower (Spare
cells). The rest of the ``clk_core`` tree was built again, with its
insertion at 2.979 ns against 2.912 ns (run 029). It made four changes:

* the merger's head copies load on the queue's ``head_fresh`` alone, which
  took the idle core 22.8% and 23.5% below release 4.0 (run 029, first
  measured in run 027, see Scan and clock gating, Idle enable of the head
  copies)
* release 3.0's merger, queue and window are proven equal to the gated
  ones at their outputs for every input sequence, and mutants 7 and 31 are
  proven to reach no output (Verification)
* each port's receive front end stands in the receive strip, with one cell
  per tree level, a ``sg13g2_buf_16`` first buffer on every port where
  release 4.0's tree builder gave three ports the trunk's ``buf_16`` and
  port 1 a ``buf_8``, fixed layers and the tree trim, so that the spread
  and ``clocks`` margin move by less than 10 ps between netlists (run 028;
  Floorplan, Receive strip)
* every receive domain has spare groups of its own (Spare cells)

The first candidate read +0.037 ns of hold at a map SRAM data input, so the
last stage's hold margin went from 0.09 to 0.12 ns (run 028). The release
run passed 32 checks and 25 own checks at each grade, and the idle bounds
(run 029).

After the release, and with its layout unchanged, the gate proofs took the
window's depth from the chip (commit e242c4f), the pin comparison's bad
inputs took mutant 8 (commit 255ecaf), and the shift-mode reset path was
traced (run 030). A rebuild from the later sources gave run 029's final DEF
and GDS byte for byte (run 031).

Release 4.2
~~~~~~~~~~~

Release 4.1's core ring drew its two lines 10 um wide and 4 um apart, since
one setting gave both the space between the lines and the inner line's
offset from the core. Along the north and south sides, where both lines are
on TopMetal2, the 4 um gap runs 1,668 um and breaks the kit's recommended
rule TM2.bR, which sign-off's DRC does not run. Release 4.2 sets the offset
apart (``RING_CORE_OFFSET``, 4 um) and puts the lines 5 um apart
(``RING_SPACING``), so the inner VSS line keeps its place and the outer VDD
line moves 1 um out (Power grid and IR drop). The own check of the rule
finds both gaps on release 4.1's GDS and none on release 4.2's (run 032).

The function, pins, netlist, floorplan, placement, scan chains and spare
groups are release 4.1's. From the clock tree stage on the layout differs
(that stage's timing reports are the first that differ from release 4.1's),
so the clock trees, the repairs and the wires are new: the
last stage added 359 cells against 357, the ``clk_core`` insertion is
2.975 ns against 2.979 ns, the spread moved by at most 2 ps and the
``clocks`` margins by at most 2.9 ps, and the worst hold end is +0.105 ns
against +0.113 ns (run 033). The release run passed 32 checks and 28 own
checks at each grade, and the idle bounds (run 033).
