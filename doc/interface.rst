EVB interface
=============

The EVB takes time-stamped pulse records from four front-end boards over
4-bit DDR links and sends one time-ordered stream of 64-bit records to the
DAQ over a 16-bit SDR link with a forwarded clock. This document gives
everything that can be seen at the pins: the pins and their pads, the record
formats, the registers and the pixel map, the status records, and the outcome
wherever two requests meet on one resource. The internal pipeline and its
budgets are in the EVB specification.

Pins
----

All signal pins are 3.3 V pad-ring I/O. Inputs use ``sg13g2_IOPadIn``, and
every output uses ``sg13g2_IOPadOut16mA`` so that data and the forwarded clock
see the same pad delay. Pins are listed in the order in which they are placed
along each side (west from north to south, east from south to north, north and
south from west to east). Each west group runs ``rx_dataN[3]``,
``rx_dataN[2]``, ``rx_clkN``, ``rx_dataN[1]``, ``rx_dataN[0]``,
``rx_frameN``, so the clock sits in the middle of its group.

.. list-table::
   :header-rows: 1

   * - side
     - pin
     - dir
     - pad
     - function
   * - west
     - ``rx_data0[3:2]``, ``rx_clk0``, ``rx_data0[1:0]``, ``rx_frame0``
     - in
     - IOPadIn
     - port 0 link, clock in the middle of its group
   * - west
     - ``rx_data1[3:2]``, ``rx_clk1``, ``rx_data1[1:0]``, ``rx_frame1``
     - in
     - IOPadIn
     - port 1 link
   * - west
     - ``rx_data2[3:2]``, ``rx_clk2``, ``rx_data2[1:0]``, ``rx_frame2``
     - in
     - IOPadIn
     - port 2 link
   * - west
     - ``rx_data3[3:2]``, ``rx_clk3``, ``rx_data3[1:0]``, ``rx_frame3``
     - in
     - IOPadIn
     - port 3 link
   * - east
     - ``tx_data[15:0]``, ``tx_valid``, ``tx_clk``
     - out
     - IOPadOut16mA
     - DAQ link, ``tx_clk`` in the middle
   * - north
     - ``rst_n``, ``clk_core``, ``test_mode``, ``scan_en``
     - in
     - IOPadIn
     - ``clk_core`` in the middle
   * - south
     - ``scan_in[3:0]``
     - in
     - IOPadIn
     - scan chain inputs
   * - south
     - ``scan_out[3:0]``, ``stat_link[3:0]``, ``stat_drop``, ``stat_error``
     - out
     - IOPadOut16mA
     - scan chain outputs, status pins

Each side also carries core supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) and pad-ring supply pads (``sg13g2_IOPadIOVdd``,
``sg13g2_IOPadIOVss``), with I/O fillers in every gap.

Receive links
~~~~~~~~~~~~~

Each board forwards its own 50 MHz clock ``rx_clkN`` and sends one nibble on
each clock edge, center-aligned: data and frame are valid from 3.0 ns before
to 3.0 ns after every edge. A record is sent as 16 nibbles, most significant
nibble first, starting on a rising edge, so one record takes 8 ``rx_clkN``
cycles (160 ns). ``rx_frameN`` is high with the first nibble of a record and
low with the other fifteen. Between records the board holds ``rx_frameN``
low, and after a whole record the data nibbles are ignored.

.. list-table:: Receive errors
   :header-rows: 1

   * - case
     - outcome
   * - even parity over bits 63:0 fails
     - record dropped, parity error counted
   * - ``rx_frameN`` high on a falling-edge nibble
     - nibble ignored and frame error counted; a record in progress is dropped with it
   * - ``rx_frameN`` high again before a record has its 16 nibbles
     - partial record dropped, frame error counted, a new record starts
   * - ``rx_frameN`` high on any nibble but the first of a record
     - same as above
   * - reserved bits 3:1 not zero
     - record dropped, format error counted
   * - type 2 or 3 (configuration) on ports 1 to 3
     - record dropped, format error counted
   * - queue full (512 records held)
     - record dropped, overflow counted (markers are dropped uncounted)
   * - port in port reset
     - record refused; a pulse or configuration record is added to the flush count

A record with several faults is counted once, under the first that applies
in the table's order (a parity error with a nonzero reserved field counts as a
parity error).

A board that stops its clock in the middle of a record must start its next
record on the first rising edge after the clock returns, because the
deserializer keeps the partial record and adds every nibble that follows. The
partial record is then counted as a frame error. If the clock stopped high
after the 15th nibble, the falling nibble that comes first completes the
record, and it is checked like any other record. A whole record whose clock
stops before it is written is written when the clock returns, with no error.

Output link
~~~~~~~~~~~

Every output record is sent as four 16-bit beats, bits 63:48 first, with
``tx_valid`` high on all four. ``tx_data`` and ``tx_valid`` change on the
falling edge of ``tx_clk`` and the DAQ captures them on its rising edge.
``tx_clk`` runs at the ``clk_core`` frequency whenever ``clk_core`` runs. Records follow each
other with no gap, and ``tx_valid`` is low between records only while the
EVB has nothing to send, which happens only when a status record cannot start
because an event record falls due within 4 cycles.

Status pins
~~~~~~~~~~~

``stat_link[N]`` is high while port N takes part in the merge (enabled, not
timed out and not in port reset). ``stat_drop`` is a sticky flag, set up to
revision 2 by any counted drop and from revision 3 only by records lost to a
full queue or arriving late (see Drop flag). ``stat_error`` is a sticky flag,
set by a parity, frame or format error or a refused configuration write, and
from revision 1 also by a link time-out (see below). Both flags are cleared
by ``rst_n`` and by a write to ``FLAG_CLEAR``. The status pins change at most
once every core cycle and are meant to be read by slow logic, so they are
timed as asynchronous outputs. The design revision stands in bits 15:10 of
status word 0, so the DAQ software can tell which rules for ``stat_error``
and ``stat_drop`` a chip follows. Software reads it from the status record
whose bits 31:22 are 0, where it lies in bits 21:16 (a release 2.0 chip
sends 0b000010 there, and revision 3 sends 0b000011).

.. list-table::
   :header-rows: 1

   * - revision
     - releases
     - ``stat_error`` is set by
     - ``stat_drop`` is set by
   * - 0
     - 1.0, 1.1
     - parity, frame and format errors, refused configuration writes
     - every counted drop
   * - 1
     - 1.2
     - the same, and a time-out of a port that is enabled and not in port
       reset (the condition that ``stat_link`` shows)
     - every counted drop
   * - 2
     - 2.0
     - as in revision 1
     - every counted drop
   * - 3
     - 2.1 (the first metal revision of 2.0), 3.0, 4.0, 4.1
     - as in revision 1
     - a full-queue drop or a late pulse, on any port
   * - 4 and on
     - later metal revisions of any release
     - as in revision 1, unless the integration notes list a change for
       that revision
     - as in revision 3, unless the integration notes list a change for
       that revision

Release 2.0 is a new base layout with exactly the function of revision 1.
Its revision comes from tie cells that a change of the metal layers alone
can swap, so later fixes of release 2.0 read 3 and on. Releases 3.0, 4.0
and 4.1 hold revision 3 in their sources, so a metal fix of one of them reads
4 or more (EVB integration notes, Metal-only changes). Every rule marked
revision 1 in this document holds for revision 2, and for later revisions
unless the integration notes say otherwise. Revision 3 changes only the
rule for ``stat_drop``. Software should therefore enable its handling of the
time-out flag for any revision of 1 or more, and the revision 3 drop rule
for any revision of 3 or more, and never test for one revision alone.

Link time-out flag (revision 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 (release 2.0) behaves exactly as described here.

A board that drops out and comes back between two reads of the status pins
leaves no trace on ``stat_link``, so from revision 1 a time-out also sets
``stat_error``. The flag is set whenever ``stat_link[N]`` falls because port N
timed out, and never when it falls for another reason. ``stat_link[N]`` and
``stat_error`` are driven by flops on the same ``clk_core`` edge through
identical output pads, so the flag rises at the pins in the same core cycle
as ``stat_link[N]`` falls, two core cycles after the edge at which the port
times out. It stays set when the board returns, until ``rst_n`` or a
``FLAG_CLEAR``.

* A port times out when its queue has stayed empty for ``LINK_TIMEOUT``
  core cycles. It sets the flag if it was enabled, not in port reset and not
  timed out in the cycle before, however short that time was. A port that
  is behind (see Merge rules) counts as in the merge here, as it does for
  ``stat_link``. A disabled port that is enabled while its count, which runs
  while it is disabled, is close to ``LINK_TIMEOUT`` sets the flag when the
  count runs out.
* A ``LINK_TIMEOUT`` write at or below a port's present count times it out
  one edge after the write takes effect, so ``stat_link[N]`` falls one cycle
  after it would for a disable written at the same time, and the flag is set
  too.
* Leaving the merge by a ``CONTROL`` write that disables the port, or by a
  port reset, does not set the flag. A disabled port still times out but
  sets nothing, and enabling a port that is already timed out sets nothing.
* A port reset leaves its port timed out until the board sends again, so a
  board that stays silent after a port reset does not set the flag.
  ``stat_link[N]`` stays low and shows it.
* After ``rst_n`` no port is timed out, so an enabled port whose board never
  sends sets the flag at the ``LINK_TIMEOUT`` + 5th or + 6th core clock edge
  after ``rst_n`` rises (the core reset is released through its
  synchronizer first, with one edge of uncertainty). The DAQ software should
  disable unused ports before it clears the flags.

At the pins, the outcome for a record near the time-out is given by the
interval between the last nibbles of two successive records of port N, the
first of them a time marker (taken from the queue as soon as it reaches the
head), captured by falling ``rx_clkN`` edges Δ apart. With Δ in core cycles
(10 ns, or 9.0 ns at the 111 MHz grade), the port does not time out for Δ ≤ ``LINK_TIMEOUT`` + 1, and it
times out, sets the flag and drops ``stat_link[N]`` for Δ ≥
``LINK_TIMEOUT`` + 5. In between either outcome is allowed, because each of
the two records crosses into the core clock with up to two cycles of
uncertainty (the synchronizer's cycle and the phase of ``rx_clkN`` against
``clk_core``). Whenever the port times out, the flag rises in the cycle in
which ``stat_link[N]`` falls, and ``stat_link[N]`` rises again when the next
record reaches the head, so a record just inside the window gives a drop of
one cycle. A live board that keeps the record gap (see Records) sends far
more often than that, so ``LINK_TIMEOUT`` only sets how long a board that has
stopped holds the merge before its port leaves it. The DAQ sets it well
above the record gap, to 1.0 ms at both grades (see 111 MHz grade).

Where a ``CONTROL`` write or a ``FLAG_CLEAR`` meets a time-out, the outcome
is fixed by the core clock edges at which each shows at the pins. Let F be
the edge at which ``stat_link[N]`` falls for the time-out, D the edge at
which it would fall for a disable or for the start of a port reset, and C
the edge at which a ``FLAG_CLEAR`` acts on ``stat_error``. A write reaches
the pins two core cycles after the configuration record is consumed, and the
consumption waits for a cycle in which the merger neither releases nor drops
a record, so a record's arrival on port 0 does not fix these edges to the
cycle. The rows of Where requests meet give the outcome for each order, and
each order shows at the pins:

* D before F: ``stat_link[N]`` falls at D and the flag stays as it was.
* D at F or later: ``stat_link[N]`` falls at F and the flag rises with it.
* C before F, with the flag already set by an earlier error: ``stat_error``
  falls at C and rises again at F.
* C at F: ``stat_error`` rises at F and stays set.
* C one edge after F: ``stat_error`` is high for the one cycle F and low
  from C on.

Software written for revision 0 must change in three places. It must read
status word 0 bits 9:0 for the old fields and bits 15:10 for the revision,
where revision 0 had zeros. It must disable unused ports before it clears
the flags, or their first time-out sets ``stat_error``. And a ``stat_error``
without a change of the error counters (status words 6, and 10 to 12 of each
port) means a time-out; the flag does not say which port timed out, but
``stat_link`` does while the board stays away.

Drop flag
~~~~~~~~~

``stat_drop`` tells the DAQ that records were dropped since the last
``rst_n`` or ``FLAG_CLEAR``. Up to revision 2 every counted drop sets it. In
a normal TES run crosstalk vetoes and pulses from disabled pixels then set
it almost at once after a ``FLAG_CLEAR``, so it cannot serve as an alarm for
lost data. From revision 3 it is set only by records lost for lack of room
or time: a record dropped for a full queue (status word 9 + 8N) and a late
pulse (status word 13 + 8N), on any port N. Every other drop is counted in
its own status word exactly as before and no longer sets the flag. Receive
errors still set ``stat_error``, and ``rst_n`` and ``FLAG_CLEAR`` clear
``stat_drop`` as before.

A loss that sets the flag makes it rise at the pins at a ``clk_core`` edge
inside a window after the loss's pin event, and the windows do not depend on
the revision.
The pin event is the falling ``rx_clkN`` edge that takes the last nibble of
the record named in the table, unless the table names another edge. A window
is given in core cycles and includes both ends (see 111 MHz grade for its
length in ns). It is two cycles
wide because the record or its error event crosses into ``clk_core`` with up
to two cycles of uncertainty (the synchronizer's cycle and the phase of
``rx_clkN`` against ``clk_core``), as for the Link time-out flag. Each
window adds the receive side, the crossing and the core stages of the EVB
specification, so losses found on the receive side come first and those
found in the window last.

.. list-table:: When ``stat_drop`` rises (N is the port)
   :header-rows: 1

   * - loss
     - status word
     - pin event
     - window (core cycles)
     - revisions that set ``stat_drop``
   * - record dropped for a full queue
     - 9 + 8N
     - last nibble of the dropped record
     - 9 to 11
     - all
   * - parity error
     - 10 + 8N
     - last nibble of the record
     - 9 to 11
     - 0 to 2
   * - frame error, a record cut short by a new frame
     - 11 + 8N
     - rising ``rx_clkN`` edge that takes the new record's first nibble
     - 8 to 10
     - 0 to 2
   * - frame error, frame bit on a falling-edge nibble
     - 11 + 8N
     - falling ``rx_clkN`` edge that takes that nibble
     - 7 to 9
     - 0 to 2
   * - format error
     - 12 + 8N
     - last nibble of the record
     - 9 to 11
     - 0 to 2
   * - late pulse
     - 13 + 8N
     - last nibble of the late pulse
     - 15 to 17
     - all
   * - pulse of a disabled port
     - 14 + 8N
     - last nibble of the pulse
     - 14 to 16
     - 0 to 2
   * - records flushed by a port reset
     - 15 + 8N
     - last nibble of the ``CONTROL`` write on port 0 that starts the reset
     - 18 to 20
     - 0 to 2
   * - crosstalk veto
     - 2
     - last nibble of the newer pulse of the pair
     - 18 to 20
     - 0 to 2
   * - pulse from a disabled pixel
     - 3
     - last nibble of the pulse
     - 18 to 20
     - 0 to 2

``stat_error`` rises for a parity, frame or format error in that error's
window of the table, at every revision.

For example, a board whose queue is full sends a pulse whose last nibble is
taken at time t, and at 10 ns ``stat_drop`` rises at a ``clk_core`` edge
between t + 90 ns and t + 110 ns.

The windows of the late pulse, the disabled port, the veto and the disabled
pixel hold for a pulse that is released or dropped as soon as it reaches its
queue head, which is the case when the merger has made no decision in the 4
cycles before and no other port in the merge has an earlier head or floor. A
pulse that waits in the merge raises the flag that much later. The flush
window holds for records that are already queued when the write is consumed,
with the merger idle. Port 0 holds records behind its own write only while
the write waits at its head, as it does after ``rst_n`` until the map sweep
has finished. A write that resets port 0 during the sweep flushes the
records behind it, and ``stat_drop`` then rises 1,031 to 1,033 core cycles
after ``rst_n`` rises.

Where a ``FLAG_CLEAR`` meets a loss, the outcome is fixed by the edges at
which each shows at the pins. Let L be the edge at which the loss sets a
flag and C the edge at which the clear acts, two core cycles after its
record is consumed.

* C before L: the flag falls at C, if it was set, and rises at L.
* C at L: the flag stays set. A flag that the loss does not set falls at C,
  so at revision 3 a clear at the edge of a parity error leaves
  ``stat_error`` set and clears ``stat_drop``, while up to revision 2 both
  stay set.
* C one edge after L: the flag is high for the one cycle L and low from C
  on.

A late pulse is dropped by a merge decision, and a configuration record is
consumed only in a cycle in which the merger decides nothing, so a clear
never acts at a late pulse's L. Where it would, it is consumed one cycle
later and acts at L + 1, and ``stat_drop`` is high for one cycle. The
testbench run ``test=errors`` checks every window on every port, with the
board clocks 20 to 50 ppm off nominal, and sweeps a late pulse and a parity
error across a ``FLAG_CLEAR`` one edge at a time.

DAQ software written for revision 2 or earlier must change for revision 3
in two places. A set ``stat_drop`` now means that records were lost for lack
of room or time, and software that treats it as an alarm can read status
words 9 + 8N and 13 + 8N to find the port. Vetoes, disabled pixels and
ports, flushes and receive errors no longer show on ``stat_drop``, so
software that relied on it for them must read their status words or, for
receive errors, ``stat_error``. Software tells the two rules apart by the
revision field of status word 0.

Test pins
~~~~~~~~~

``test_mode`` is low in normal operation. With ``test_mode`` high every
receive clock is taken from ``clk_core``, the reset synchronizers are
bypassed and every flop resets straight from ``rst_n``. ``scan_en`` shifts
the four scan chains from ``scan_in[N]`` to ``scan_out[N]`` at up to 25 MHz,
and opens every clock gate. Both must be held low in normal operation.

Records
-------

Every record is 64 bits. Bit 0 is even parity over bits 63:0, so the
exclusive OR of all 64 bits is zero.

.. list-table:: Input records
   :header-rows: 1

   * - bits
     - pulse (type 0) or time marker (type 1)
     - register write (type 2) or map write (type 3), port 0 only
   * - 63:32
     - timestamp
     - write data
   * - 31:22
     - channel (pixel 0 to 1023)
     - register address, or pixel for a map write
   * - 21:6
     - pulse height (unsigned)
     - unused, any value
   * - 5:4
     - type
     - type
   * - 3:1
     - reserved, zero
     - reserved, zero
   * - 0
     - even parity
     - even parity

.. list-table:: Output records
   :header-rows: 1

   * - bits
     - event record
     - status record
   * - 63:32
     - timestamp of the pulse
     - time of the status record (see below)
   * - 31:22
     - channel
     - status word index (0 to 39)
   * - 21:6
     - pulse height
     - status word
   * - 5:2
     - coincidence number (1 to 15, 0 for none)
     - bit 2 high when the record has no time, bits 5:3 zero
   * - 1
     - 0
     - 1
   * - 0
     - even parity
     - even parity

Timestamps count a 100 MHz board time base (one tick is 10 ns) and wrap at
2^32. Times are compared by serial-number arithmetic: a is earlier than b when
(b - a) mod 2^32 lies in 1 to 2^31 - 1. Each board must send its records in
timestamp order, and must start each record (pulse or marker) at most 81.5 us
of board time after the timestamp of its previous record, at both grades.
A board with no pulses to send keeps to that gap with markers. If it stamps
each marker with the time of its first nibble, it sends them at most 81.5 us
apart.

The gap matters because a port's floor holds every later pulse of the other
ports until its next record arrives (see Merge rules). A port at full rate
fills its 512 places in 81.92 us and then drops pulses as full-queue drops.
With markers 0.95 ms apart, for example, each of three busy ports receives
about 5,937 records between two markers and drops about 5,425 of them. The
EVB specification derives the gap (Merge rules, Record gap). It is not the
time-out. A board that keeps the gap never comes near ``LINK_TIMEOUT``,
which only decides when a board that has stopped leaves the merge (see Link
time-out flag).

Merge rules
-----------

The EVB releases pulses in timestamp order across the ports that take part in
the merge. A port takes part while it is enabled, not in port reset, not timed
out and not behind (see below).

* Every record taken from a port's queue (pulse or marker) loads that port's
  time floor. Markers go no further.
* A pulse at the head of port N is released when its timestamp is not after
  the head of every other port in the merge, or, for a port whose queue is
  empty, not after that port's time floor. A port that has no floor yet and an
  empty queue holds the merge. A port whose queue is empty takes part through
  its floor only while the floor is not before the time reference; with an
  older floor it holds nothing, so an old marker from a returning board never
  stalls the merge.
* While a configuration record is at port 0's head, port 0 holds the merge
  by its floor, so no other port overtakes the pulses queued behind that
  record.
* Pulses with equal timestamps at the heads of several ports are released in
  port order, port 0 first.
* The time reference is the latest timestamp released, with a valid bit that
  only ``rst_n`` clears. It also moves forward, never back, to the earliest
  head or floor over the ports in the merge, so that markers keep it within
  half the timestamp range of the boards' time.
* A pulse whose timestamp is before a valid reference is dropped and counted
  as late. The port is then behind: it does not hold the merge while its
  queue is empty, until it delivers a record or marker at or after the
  reference.
* While the reference is not valid, the first pulse released sets it without
  a late check.
* A port whose queue has stayed empty for ``LINK_TIMEOUT`` core cycles is
  timed out and leaves the merge. It rejoins when its queue is no longer
  empty. A port rejoins in the same way at the end of a port reset. Both keep
  their floor, which by the rule above holds nothing once it is before the
  reference.
* Pulses from a disabled port are taken from its queue and counted as dropped
  by a disabled port. A disabled port does not hold the merge.
* A configuration record at port 0's head is consumed in the first cycle in
  which the merger neither releases nor drops a record (a late pulse is
  dropped by the merger), whether or not port 0 is enabled. It
  takes no part in the minimum or the late check and leaves the floor and the
  reference alone. After ``rst_n``, configuration records wait at port 0's
  head until the map sweep has finished.

The host must apply ``rst_n`` when the boards restart their time base, and
after all links have been down for more than 2^31 ticks (about 21 s).

Window rules
------------

Each released pulse looks up its pixel in the map. A pulse from a disabled
pixel is dropped and counted. Every other pulse enters the window, a
timed buffer of ``WINDOW_DEPTH`` entries (24), and leaves it for the output
exactly ``WINDOW_TIME`` core cycles later, unless it is vetoed.

* A pulse entering the window is compared with every entry that has not yet
  been released, and with released entries whose storage has not been reused.
  A released entry is not compared with the record that overwrites it.
* Two pulses are readout neighbors when the map gives either one the other's
  pixel as its readout neighbor (with the neighbor-valid bit set). If their
  timestamps differ by no more than ``CROSSTALK_TIME`` ticks, the one with
  the smaller pulse height is vetoed: it is never sent and is counted once.
  With equal heights the newer pulse is vetoed. A released entry can only
  veto the newer pulse, since it has already been sent. A vetoed pulse takes
  part in no later compare, and a new pulse that is vetoed still vetoes the
  smaller entries it is compared with in the same cycle.
* Two pulses are physical neighbors when their map coordinates differ by at
  most one in x and in y and their pixels differ. If their timestamps differ
  by no more than ``COINCIDENCE_TIME`` ticks and neither is vetoed, they belong
  to one coincidence. The new pulse takes the number of the oldest matching
  entry that has one. If none has a number, the next value of a counter that
  runs from 1 to 15, wrapping and skipping 0 (an older cluster in the window
  may hold the same number), is given to the new pulse and to every matching
  entry that is still in the window. Released entries take no part in
  coincidences.
* A veto or coincidence number aimed at the entry that leaves the window in
  the same cycle is applied to the framer's copy, so the record leaves
  vetoed (not sent, counted once) or with its number.

``WINDOW_TIME`` is in core cycles. A new value takes effect only once the
window is empty: the merger releases nothing after the write until every entry
under the old value has left.

Status records
--------------

When the output link would otherwise be idle, the framer sends status
records, cycling through the status words in index order. A status record
starts only when no window entry falls due within the next 4 core cycles, so
it never delays an event record.

The time of a status record is the timestamp of the oldest pulse that the
merger has released and the framer has not yet sent (in the window or in the
pipeline ahead of it), or the time reference when there is none, so the
output timestamps never decrease. While the reference is not valid the time is zero
and bit 2 is set.

.. list-table:: Status words (16 bits, counters wrap at 2^16)
   :header-rows: 1

   * - index
     - content
   * - 0
     - bits 3:0 ``stat_link``, bits 7:4 port enables, bit 8 reference valid,
       bit 9 map sweep done, bits 15:10 design revision (see Status pins)
   * - 1
     - event records sent
   * - 2
     - pulses vetoed as crosstalk
   * - 3
     - pulses dropped for a disabled pixel
   * - 4
     - coincidence numbers given out
   * - 5
     - configuration writes done
   * - 6
     - configuration writes refused
   * - 7
     - ``WINDOW_TIME`` in effect
   * - 8 + 8N
     - port N: pulses taken from the queue
   * - 9 + 8N
     - port N: records dropped for a full queue
   * - 10 + 8N
     - port N: parity errors
   * - 11 + 8N
     - port N: frame errors
   * - 12 + 8N
     - port N: format errors
   * - 13 + 8N
     - port N: late pulses
   * - 14 + 8N
     - port N: pulses dropped by a disabled port
   * - 15 + 8N
     - port N: pulses and configuration records flushed by a port reset

All counters are in the core clock domain, are cleared by ``rst_n`` alone and
are never cleared by a port reset. Every pulse that a board sends is either
sent as an event record or counted in exactly one of: full queue, parity
error, frame error, format error, late, disabled port, disabled pixel,
crosstalk veto or flush.

Registers
---------

Registers are written by type 2 records on port 0 (address in bits 31:22,
data in bits 63:32). They cannot be read back except through the status
words. A write to an unknown address, or with a value outside the allowed
range, changes nothing and is counted as refused.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - allowed values and effect
   * - 0x000
     - ``CONTROL``
     - 3:0 ``PORT_ENABLE``, 11:8 ``PORT_RESET``
     - 0x00F
     - ``PORT_RESET`` bits clear themselves: writing 1 starts one reset of that port
   * - 0x001
     - ``WINDOW_TIME``
     - 7:0
     - 64
     - ``CROSSTALK_TIME`` + 40 to 4 x ``WINDOW_DEPTH`` core cycles, the
       first bound compared as a number with ``CROSSTALK_TIME``
   * - 0x002
     - ``CROSSTALK_TIME``
     - 7:0
     - 8
     - 0 to ``WINDOW_TIME`` - 40 ticks, compared as a number with
       ``WINDOW_TIME``
   * - 0x003
     - ``COINCIDENCE_TIME``
     - 7:0
     - 16
     - 0 to 255 ticks
   * - 0x004
     - ``LINK_TIMEOUT``
     - 23:0
     - 100,000
     - 64 to 2^24 - 1 core cycles
   * - 0x005
     - ``FLAG_CLEAR``
     - none
     - none
     - any write clears ``stat_drop`` and ``stat_error``

A range applies to the whole data word, so data with bits set above a field
is out of range. ``CONTROL`` ignores bits other than 3:0 and 11:8.

The lower bound on ``WINDOW_TIME`` keeps a readout neighbor in reach when one
other record of the same board is sent between the two: the pulse time of up
to ``CROSSTALK_TIME`` ticks, two record times of 160 ns each, 4 core cycles of
crossing jitter and 4 core cycles of merge wait. The register adds the two
values as numbers, which matches that sum only while a tick and a core cycle
are both 10 ns. At the 111 MHz grade the host keeps a higher floor (see 111
MHz grade).

Pixel map
---------

The map holds one 32-bit word per pixel, written by type 3 records on port 0
(pixel in bits 31:22, word in bits 63:32).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default after ``rst_n``
   * - 4:0
     - x coordinate
     - pixel bits 4:0
   * - 9:5
     - y coordinate
     - pixel bits 9:5
   * - 19:10
     - readout neighbor pixel
     - 0
   * - 20
     - readout neighbor valid
     - 0
   * - 21
     - pixel enable
     - 1
   * - 31:22
     - unused, stored
     - 0

After ``rst_n`` a sweep writes the default into all 1,024 words, one a core
cycle. No pulse is looked up and no configuration record is consumed before
the sweep has finished.

Resets
------

``rst_n`` is asserted asynchronously and released through one synchronizer
in each clock domain. It must be held low for at least 1 us (100 core cycles
and 50 cycles of every receive clock that runs). It clears every register,
counter, queue and the time reference, and starts the map sweep. A receive
clock that is stopped while ``rst_n`` is released leaves its port empty until
the clock runs.

A port reset, started by a ``PORT_RESET`` bit, resets one port alone. The receive side refuses every record not yet written when the reset starts,
including one still arriving. The core side
takes every record still in the queue, its head and prefetch registers, and
adds each pulse and configuration record among them to the port's flush
count. Both sides then clear their pointers through a request and
acknowledge across the synchronizers, and the receive side writes again only
once the core side reports that it is out of reset. The port is out of the
merge during the reset and rejoins like a port that returns from a time-out.
A pulse that has already left the queue is not affected. A port reset takes
at most 560 core cycles plus 8 cycles of the port's receive clock. Writing
``PORT_RESET`` for a port that is still in reset has no further effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - map lookup and map write in one slot
     - the write takes the cycle of the slot without a lookup; pulses released
       after the configuration record see the new word, those released before
       it see the old one
   * - configuration record and traffic on other ports
     - the configuration record is consumed in a cycle in which no pulse is
       released; its order against pulses of other ports is free
   * - configuration record and later records on port 0
     - port 0's records behind it see the new setting
   * - window release and a veto or coincidence aimed at that entry
     - applied to the framer's copy
   * - two heads with one timestamp
     - lower port number first
   * - equal pulse heights in a crosstalk pair
     - the newer pulse is vetoed
   * - status record and an event record falling due
     - the status record does not start; the event record is never delayed
   * - ``WINDOW_TIME`` write under traffic
     - new value after the window has emptied; records wait in the merger
   * - port reset and a pop of the same head
     - the pop wins; the popped pulse is not flushed
   * - ``FLAG_CLEAR`` and a loss that sets ``stat_drop``, at one edge
     - ``stat_drop`` stays set; a clear one edge later shows it for one
       cycle, and the loss sets it again after an earlier clear. A clear
       never acts at a late pulse's edge: where it would, it acts one edge
       later (see Drop flag)
   * - ``FLAG_CLEAR`` and an error that sets ``stat_error``, at one edge
     - ``stat_error`` stays set. At revision 3 a parity, frame or format
       error sets ``stat_error`` alone, so a clear at the edge of a parity
       error leaves ``stat_error`` set and clears ``stat_drop``; up to
       revision 2 both stay set
   * - time-out of port N and a ``CONTROL`` write that disables it
       (revision 1)
     - the flag is set if ``stat_link[N]`` falls for the time-out no later
       than it would for the disable, else not (see Link time-out flag)
   * - time-out of port N and the start of its port reset (revision 1)
     - as for a disable: the flag is set if the time-out shows no later than
       the reset
   * - time-out of port N and ``FLAG_CLEAR`` (revision 1)
     - a clear that acts at the edge at which ``stat_error`` rises for the
       time-out leaves the flag set, and one an edge later clears it
   * - record arriving near a time-out (revision 1)
     - either outcome within the window of Link time-out flag; the flag rises
       in the cycle in which ``stat_link[N]`` falls if and only if the port
       times out

111 MHz grade
-------------

One layout is signed off at two grades: ``clk_core`` at 10 ns (100 MHz) and
at 9.0 ns (111 MHz). The pins, the boards and the records are the same at
both. Timestamps count the boards' 10 ns ticks at both grades, and the board
links keep their 20 ns clocks and 160 ns per record. Everything that this
document counts in core cycles keeps its count, so its length in time
follows the grade.

.. list-table:: Core-cycle figures at each grade
   :header-rows: 1

   * - figure
     - core cycles
     - at 10 ns
     - at 9.0 ns
   * - ``LINK_TIMEOUT`` at its reset value
     - 100,000
     - 1.0 ms
     - 0.9 ms
   * - ``WINDOW_TIME`` at its reset value
     - 64
     - 640 ns
     - 576 ns
   * - ``WINDOW_TIME`` range
     - 4 to 96
     - 40 to 960 ns
     - 36 to 864 ns
   * - output slot (one record or status record)
     - 4
     - 40 ns
     - 36 ns
   * - ``stat_drop`` windows (see Drop flag), earliest and latest
     - 7 to 9, up to 18 to 20
     - 70 to 90 ns, up to 180 to 200 ns
     - 63 to 81 ns, up to 162 to 180 ns
   * - queue head to first output beat
     - 7 + ``WINDOW_TIME``
     - 710 ns at ``WINDOW_TIME`` 64
     - 639 ns at ``WINDOW_TIME`` 64
   * - map sweep after ``rst_n``
     - 1,024
     - 10.24 us
     - 9.22 us
   * - port reset, core part
     - at most 560
     - 5.6 us
     - 5.04 us

The receive latency stays 3 cycles of the board clock (60 ns) from the last
input beat to the queue write. The ``stat_drop`` windows start with that
receive side, so at 9.0 ns a window can lie up to 5 ns (about 0.6 core
cycle) later than its count in core cycles gives. The testbench at 9.0 ns
measured the full-queue window at 9.64 to 10.02 cycles and the late-pulse
window at 15.96 to 16.52 cycles, inside the counts of the table.

Host rules
~~~~~~~~~~

Two register values are checked by the chip against the tick and core-cycle
counts as plain numbers, which is only exact at 10 ns, and one reset value
is sized for 10 ns. The host therefore writes them at start-up for the
grade.

A readout neighbor C that is ``CROSSTALK_TIME`` (X) ticks after pulse A on
the same board, with one record of that board between them, can start its
record 10 X + 320 ns after A's. It then needs up to 8 more core cycles of
crossing jitter and merge wait before it reaches the window, while A leaves
the window ``WINDOW_TIME`` (W) core cycles after it entered. At a core period
T in ns the window holds A long enough when::

    W x T ≥ 10 X + 320 + 8 T

so the smallest ``WINDOW_TIME`` is ceil((10 X + 320) / T) + 8, and the
largest ``CROSSTALK_TIME`` for a given W is floor((T (W - 8) - 320) / 10).
At 10 ns this is exactly the register's own rule (W ≥ X + 40). At 9.0 ns it
is stricter. With X at 8 a neighbor can reach the window 472 ns after A, and
W at the register's floor of 48 lets A leave after 432 ns, so the veto is
lost. The floor at 9.0 ns is 53 (477 ns).

.. list-table:: Host rules at each grade
   :header-rows: 1

   * - register
     - at 10 ns
     - at 9.0 ns
   * - ``LINK_TIMEOUT``
     - 100,000 (the reset value, 1.0 ms)
     - 111,112 (1.0 ms)
   * - smallest ``WINDOW_TIME`` at ``CROSSTALK_TIME`` 8
     - 48
     - 53
   * - largest ``CROSSTALK_TIME`` at ``WINDOW_TIME`` 64 (reset)
     - 24
     - 18
   * - largest ``CROSSTALK_TIME`` at ``WINDOW_TIME`` 96
     - 56
     - 47

The boards' record gap (see Records) is the same at both grades, since the
core cycles in its bound move it by only 18 ns between the two periods. It
lies far inside either value of ``LINK_TIMEOUT``, so a live board never times
out. At 9.0 ns the host still writes 111,112, so that a board that stops
leaves the merge after the same 1.0 ms at both grades. The reset values of
``WINDOW_TIME`` (64) and ``CROSSTALK_TIME`` (8) meet the rule at both grades.

DAQ timing
~~~~~~~~~~

The output data still change within 1.5 ns of the falling edge of
``tx_clk``, which now has a 9.0 ns period. Half a period less that window
leaves the DAQ nominally 3.0 ns on each side of its rising capture edge at
9.0 ns, against 3.5 ns at 10 ns.
