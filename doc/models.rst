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
output goes to ``build/murphi`` (one log per model, with the trace of any
error). The script then checks that each planted error below is found. It
exits non-zero when a tool is missing, a model does not build, runs past the
limit, reports an error or does not report "No error found", or when a planted
error is missed or no longer applies.

.. list-table:: Results of ``model/murphi/run_models.sh`` (2 threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``evb_merge.m``
     - 2,074,371
     - 25,733,601
     - 236 s
     - no error, liveness proved
   * - ``evb_window.m``
     - 154,421
     - 509,734
     - 7 s
     - no error

Fields that no rule reads again are undefined (queue slots past the fill
level, the floor of a timed-out port, a released entry's timer), since
otherwise they multiply the state count without adding behavior.

Merge model
-----------

``evb_merge.m`` is a message model of three ports, each with a queue of two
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

A configuration record on port 0 changes a register with no merge effect,
starts a port reset of port 0 or port 1, or toggles the enable of port 2.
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

Counterexamples
~~~~~~~~~~~~~~~

Two readings of the interface document fail, and the model holds the rules
that fixed them. Both traces below came from copies of the model changed to
the failing reading, shortened to the lines that matter.

The behind rule. The interface document makes a port behind only when it drops
a late pulse. A port that returns from a time-out with a marker before the
reference is not behind, so its floor holds the merge. The trace (stamps as
the model holds them, so 7 is one tick before 0):

#. Ports 0 and 2 queue pulses (port 0 at 0, port 2 at 7 and 0). Port 1 times
   out.
#. Port 2's pulse at 7 is released. The reference moves to the earliest head,
   0.
#. Board 1 comes back with a marker at 7, which is taken and loads port 1's
   floor.
#. Port 1 is in the merge with an empty queue and a floor one tick before the
   reference. The pulses at 0 on ports 0 and 2 wait until port 1 times out
   again, and a board that keeps sending old markers stalls the merge for up
   to ``LINK_TIMEOUT`` each time.

The model uses this rule instead, which is the proposed change to the merge
rules: a port whose queue is empty, or whose head is a configuration record,
stands in the merge by its floor only while the floor is not before the
reference. A late pulse loads the floor with its own stamp, so the documented
case is covered as well.

The configuration head. If a configuration record at port 0's head took port 0
out of the merge ("keeps it out of the minimum"), another port could pass port
0's later pulses:

#. Board 0 sends a pulse at 7, a register write and a pulse at 7. Ports 1 and
   2 queue pulses at 0.
#. Port 0's first pulse is released. The register write is now port 0's head.
#. Port 1's pulse at 0 is released while port 0 is out of the merge, and the
   reference moves to 0.
#. The register write is consumed, and port 0's second pulse at 7 is dropped as
   late although port 0 never left the merge.

The model keeps port 0 in the merge by its floor while a configuration record
is at its head. That decision belongs in the merge rules.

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
* A link timeout and the end of a port reset clear the port's floor. The port
  rejoins only with a record at its head, and that record reloads the floor.
  The RTL and the interface document keep the floor instead, because a
  cleared floor lets a returning port 0 whose first record is a
  configuration record hold the merge until it times out again. Since a
  rejoining port always has a record at its head, and a kept floor older than
  the reference holds nothing, the two differ only in that case. A copy of
  the merge model with the floor kept (the two ``undefine`` lines removed)
  explored 5.33 million states in 253 s with no error, but its liveness proof
  had not finished when the 400 s limit stopped it, so the committed model
  keeps the cleared floor and that case rests on the testbench.
* A pulse at the head of a disabled port is counted as dropped by a disabled
  port, never as late, and still loads the floor.
* A late pulse is dropped as soon as it is at its head. The RTL drops it when it
  wins the minimum, which is a subset of these orders.
* A port is back in the merge as soon as a record reaches its queue, before
  that record is taken.

What the merge model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The fourth port, queues of 512 records, and stamps more than one tick apart.
  With two ticks in reach the model did not finish within 250 s.
* The merger's 4-cycle pipeline and the rule that a configuration record is
  consumed in a cycle without a release. Each step of the model is atomic.
* ``LINK_TIMEOUT`` as a count. Any empty port may time out at any time.
* ``rst_n``, the map sweep, and the receive side's errors (parity, frame,
  format, configuration records on ports 1 to 3), which are counted before the
  queue.
* The exact order of a board's records that were dropped on the way. The
  model holds a board only to the stamps still in its queue or floor.
* Port resets of port 2 and enable changes of ports 0 and 1, left out to stay
  within the time limit.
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
   * - ``merge_flush_counts_markers``
     - a port reset adds markers to the flush count
     - every pulse and configuration record is sent or counted once
   * - ``window_copy_not_vetoed``
     - a veto aimed at the entry that leaves in the same cycle misses the
       framer's copy
     - framer copy misses a veto
