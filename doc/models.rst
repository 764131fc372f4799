Protocol models
===============

The merge order, the time reference and the drop accounting of the merger,
and the read-modify-write of the window entries, are checked in two small
Murphi models before their RTL is written. The models follow the merge rules,
window rules, resets and request outcomes of the EVB interface document, and
they are as small as possible while requests still collide. Both are checked
with Rumur, and ``make model`` runs them through
``model/murphi/run_models.sh``. They are not part of CI.

Running the models
------------------

The script turns each model into C with ``rumur --threads 2 --pack-state off``,
compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s. All
output goes to ``build/murphi``, or to the folder named by ``MODEL_OUT`` (one
log per model, with the trace of any error). The script then checks that each
planted error below is found. It exits non-zero when a tool is missing, a
model does not build, runs past the limit, reports an error or does not report
"No error found", or when a planted error is missed or no longer applies.

A liveness proof that is still open when the limit stops the verifier is a
failure, never a pass. A copy of the script with the limit set to 7 s was run
once to see this. It reported ``FAIL: evb_merge ran past 7 s``, and the
merge log ended in the liveness phase with 201,077 constraints remaining.

.. list-table:: Results of ``model/murphi/run_models.sh`` (2 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``evb_merge.m``
     - 208,201
     - 1,963,580
     - 10 s
     - no error, liveness proved
   * - ``evb_window.m``
     - 154,421
     - 509,734
     - 7 s
     - no error

Fields that no rule reads again are undefined (queue slots past the fill
level, the last output's stamp once it is out of reach, a released entry's
timer), since otherwise they multiply the state count without adding
behavior.

Merge model
-----------

``evb_merge.m`` is a message model of two ports, each with a queue of two
records, and of the merger read side. A step is one message: a board sends a
pulse, marker or (port 0 only) configuration record, a marker is taken, a
pulse is released or dropped, a configuration record is consumed, a link times
out, a port reset ends, or board time moves on. Every record at a head has
exactly one outcome in every port state (enabled or disabled, in reset, timed
out). A head with no enabled outcome would stop the queues from draining and
fail the liveness check.

Timestamps are 3 bits (8 values) and compare by serial-number arithmetic. Board
time is held at zero and every stamp moves back by one when time moves on, so
the live stamps are 7 and 0 and nearly every comparison crosses the wrap.
Board time moves on only while every live stamp (queued records, the floors of
ports in the merge and the reference) stays within one tick of it. That stands
for the rule that ``rst_n`` is applied before any stamp is 2^31 ticks old.
Boards send in timestamp order, held to the newest stamp in their queue or
else their floor, and a timed-out board may come back at any stamp in reach,
so a port can return behind the reference.

A port keeps its floor through a link timeout and a port reset, as the
interface document states and the RTL does. The port rejoins with a record at
its head, and a kept floor before the reference holds nothing. A port 0 that
returns with a configuration record at its head therefore holds the merge only
while its kept floor is not before the reference. A cleared floor would hold
every pulse from the moment that record is consumed until port 0's next record
or time-out. When board time moves on past a kept floor, the floor stops at 6
(two ticks old). That value still compares before both live stamps, as a real
floor of that age does, so it is stale once the reference is valid and holds
every pulse while the reference is not valid.

A configuration record on port 0 changes a register with no merge effect,
starts a port reset of either port, or toggles the enable of either port.
A port reset flushes the queue when it starts, adds each pulse and
configuration record to the flush count, refuses records until it ends, and
leaves the port out of the merge until a record arrives.

.. list-table:: Merge checks
   :header-rows: 1

   * - check
     - kind
   * - output timestamps never decrease
     - assertion at every release
   * - every pulse and configuration record is sent or counted once (queue
       overflow, refused during a port reset, flushed, late, disabled port,
       consumed)
     - invariant on a per-port ledger against the records still queued
   * - a pulse from a caught-up port is never dropped as late (a port is
       caught up once it takes a record at or after the reference, until it
       times out, is reset or is disabled)
     - assertion at every late drop
   * - a port behind the reference never holds the merge
     - invariant
   * - the reference is never before the last output
     - invariant
   * - the queues can always drain, so a port that holds the merge always
       gets a record, a marker or a time-out
     - liveness, together with Rumur's deadlock check

Model size
~~~~~~~~~~

The model is cut to the smallest size at which requests still collide. Each
cut is listed below with the reason that it keeps the collisions.

.. list-table:: Cuts of the merge model
   :header-rows: 1

   * - quantity
     - RTL
     - model
     - reason
   * - ports
     - 4
     - 2
     - Two heads are the fewest that compete for a release. Each merge rule
       weighs one port against one other (a head against a head or a floor,
       a tie in port order, a late pulse against the reference that the other
       port set, a port that returns behind the reference while the other
       holds pulses). Port 0's configuration records can reset or disable
       either port, port 0 included.
   * - queue depth
     - 512 records
     - 2 records
     - A pulse queued behind a configuration record at port 0's head needs
       two places, and a full queue of two then shows the overflow count.
   * - timestamp
     - 32 bits
     - 3 bits, live stamps at most one tick apart
     - Two live stamps one tick apart give every compare outcome (before,
       equal, after), and with 8 values the comparisons cross the wrap. The
       state count depends on the live values, not on the width.
   * - ``LINK_TIMEOUT``
     - 24-bit count
     - any empty port may time out in any step
     - Every count is covered, including a board that stops its clock.
   * - merger pipeline
     - one decision in 4 cycles
     - one atomic step per message
     - The checks depend on the order of decisions, not on their timing.

The run in the results table above made the figures of the cut model:
208,201 states and 10 s, liveness included. Before the cut, the three-port
model with the floor kept (port resets on ports 0 and 1, enable changes on
port 2) had explored 8.4 million states in 337 s, with about 1.4 million
still queued, when it was stopped, so its liveness proof could not start
within the limit.

Counterexamples
~~~~~~~~~~~~~~~

Two readings of the interface document fail, and the model holds the rules
that fixed them. Both traces below came from copies of the two-port model
changed to the failing reading, shortened to the lines that matter.

The behind rule. An earlier version of the merge rules made a port behind only
when it dropped a late pulse. A port that returns from a time-out with a marker before the
reference is not behind, so its floor holds the merge. The trace (stamps as
the model holds them, so 7 is one tick before 0):

#. Board 0 queues two pulses at 0. Board 1 sends a marker at 7, which is
   taken and loads port 1's floor, and port 1 times out.
#. Port 0's first pulse is released, and the reference moves to 0.
#. Board 1 comes back with another marker at 7, which is taken and loads port
   1's floor.
#. Port 1 is in the merge with an empty queue and a floor one tick before the
   reference. Port 0's second pulse waits until port 1 times out again, and a
   board that keeps sending old markers stalls the merge for up to
   ``LINK_TIMEOUT`` each time.

The model uses this rule instead, and the merge rules now state it: a port
whose queue is empty, or whose head is a configuration record, stands in the
merge by its floor only while the floor is not before the reference. A late
pulse loads the floor with its own stamp, so the documented case is covered
as well.

The configuration head. If a configuration record at port 0's head took port 0
out of the merge ("keeps it out of the minimum"), another port could pass port
0's later pulses:

#. Board 0 sends a pulse at 7 and a register write. Port 1 queues a pulse at
   0.
#. Port 0's pulse is released, and the register write is now port 0's head.
   Board 0 sends a second pulse at 7.
#. Port 1's pulse at 0 is released while port 0 is out of the merge, and the
   reference moves to 0.
#. The register write is consumed, and port 0's second pulse at 7 is dropped as
   late although port 0 never left the merge.

The model keeps port 0 in the merge by its floor while a configuration record
is at its head, and the merge rules now state it. Every model run repeats this
reading as a planted error.

Each trace becomes a bench test: a port that returns from a time-out with a
marker one tick behind the reference while the other ports hold pulses (no
stall, no drop), and a register write between two pulses of equal time on
port 0 while port 1 holds a later pulse (both port 0 pulses are sent, in
order).

Decisions
~~~~~~~~~

The interface document left these open, and the model fixes them:

* A configuration record at port 0's head holds the merge by port 0's floor,
  as if the queue were empty.
* The reference moves forward to the earliest head or floor only while it is
  valid. Floors alone never make it valid.
* A pulse at the head of a disabled port is counted as dropped by a disabled
  port, never as late, and still loads the floor.
* A late pulse is dropped as soon as it is at its head. The RTL drops it when it
  wins the minimum, which is a subset of these orders.
* A port is back in the merge as soon as a record reaches its queue, before
  that record is taken.

What the merge model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The third and fourth port. Three-way ties, a reference that moves to the
  earliest of three heads or floors, and a time-out of one port while two
  others compare are never explored.
* Queues of more than two records, so a configuration record with two records
  behind it, and overflow at 512 records.
* Stamps more than one tick apart, so three different live times (such as a
  floor between the reference and a pulse) never occur. A copy with two ticks
  in reach was run once and found no error in 1,307,315 states and 83 s,
  liveness included. ``make model`` keeps the smaller size.
* The merger's 4-cycle pipeline and the rule that a configuration record is
  consumed in a cycle without a release. Each step of the model is atomic.
* ``LINK_TIMEOUT`` as a count. Any empty port may time out at any time.
* ``rst_n``, the map sweep, and the receive side's errors (parity, frame,
  format, configuration records on ports 1 to 3), which are counted before the
  queue.
* The exact order of a board's records that were dropped on the way. The
  model holds a board only to the stamps still in its queue or floor.
* Counter values. The model keeps one ledger per port, the difference between
  records sent and records counted or consumed.

Window model
------------

``evb_window.m`` is a cycle model of the window pipeline. One rule firing is
one core cycle, in which every register takes its next value from the values
at the start of the cycle:

* the broadcast register takes the merger's record, at most one a slot of 4
  cycles, and none while a new ``WINDOW_TIME`` waits
* the compare flags of every entry are registered against the broadcast record
* the gather decides veto and coincidence from the flags, and the record is
  written at the write pointer with its timer
* the entry whose timer has run out is released into the framer's copy
* the framer sends 4 beats, and starts a status record when it is idle and no
  held entry falls due within 4 cycles
* a ``WINDOW_TIME`` write waits until the window and the pipeline are empty

The window has 2 entries and ``WINDOW_TIME`` is 4 or 8 cycles (one slot, and
4 x ``WINDOW_DEPTH``). Timestamps, map data and pulse heights are left out.
Instead, the compare result of each entry is chosen freely every time: no
match, the entry vetoes the new pulse, the new pulse vetoes the entry, or a
coincidence. Coincidence numbers run from 1 to 3.

A scoreboard keeps each record's veto and number by sequence number. It is
worked out from the entries held at the start of the cycle, apart from how
the RTL routes an update (entry or framer's copy), and every release is held
against it.

.. list-table:: Window checks
   :header-rows: 1

   * - check
     - kind
   * - the framer's copy carries every veto and coincidence number given to
       it, so a vetoed record is never sent and is counted once, at its
       release
     - assertion at every release
   * - records leave in the order they entered, each exactly once
     - assertion at every release, and on reuse of a sequence number
   * - at most one release per slot, never two entries due in one cycle
     - assertions
   * - a status record never delays an event record (the framer is free when
       an event is released)
     - assertion
   * - no write lands on an entry that is still held
     - assertion

No counterexample against the interface document was found. With
``WINDOW_TIME`` of 4 and 8, pairs exactly ``WINDOW_TIME`` / 4 slots apart aim
their veto or number at the entry that leaves in the gather cycle, and the
framer's copy takes it. The bench repeats this case with neighbor pairs exactly
``WINDOW_TIME`` / 4 slots apart at both ends of the range.

Decisions
~~~~~~~~~

* A vetoed new pulse is still written and leaves at its time, where it is
  counted. It takes part in no later compare.
* An entry released before the gather cycle can only veto the new pulse. A
  veto or number that was flagged against it while it was held is dropped.
* Entries are written in turn. A write may take the entry that leaves in the
  same cycle, since the framer's copy is taken first.
* "Within the next 4 cycles" counts the start cycle and the three after it. An
  entry due in the fourth cycle after the start finds the framer free.
* A veto applied to the framer's copy cancels its load. The link is then idle
  until a status record can start.
* A record that the merger released in the cycle of a ``WINDOW_TIME`` write
  uses the old value.
* The new pulse takes the number of the oldest matching entry with one, oldest
  counted from the write pointer, and the entry leaving in the gather cycle
  counts through its copy.

What the window model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Three or more entries. With 3 entries and ``WINDOW_TIME`` of 4 and 12 the
  model did not finish within 280 s, so it was cut to 2.
* The map lookup and the drop of a pulse from a disabled pixel.
* Timestamps and the content and time of status records.
* The 15 coincidence numbers, modeled as 3.

Planted errors
--------------

Every run of the script also checks a changed copy of each model and expects
it to fail on the named check:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - found by
   * - ``merge_floor_ignored``
     - an empty port in the merge no longer holds a later pulse by its floor
     - a pulse from a caught-up port is dropped as late
   * - ``merge_config_head_leaves``
     - a configuration record at port 0's head takes port 0 out of the merge
     - a pulse from a caught-up port is dropped as late
   * - ``merge_config_waits_for_enable``
     - a configuration record is consumed only while port 0 is enabled
     - liveness (queues can always drain)
   * - ``merge_flush_counts_markers``
     - a port reset adds markers to the flush count
     - every pulse and configuration record is sent or counted once
   * - ``window_copy_not_vetoed``
     - a veto aimed at the entry that leaves in the same cycle misses the
       framer's copy
     - framer copy misses a veto
