Run 012: release 1.0
====================

Release 1.0 is commit b8484e8. ``make signoff
SIGNOFF_ARGS=--record`` ran on a fresh clone of that commit with an empty
build folder, synthesis included, and took 36 min 24 s. The layout came out
the same as run 011's to the picosecond in every table, as the flow repeats
exactly at a fixed thread count. The record file ``runs/signoff.csv`` is the
one that this run wrote.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 52 s
   PASS  clocks       22 of 22 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 327 s
   PASS  lvs          25 of 25 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 15 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS evb: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   READBACK PASS: every view agrees with its source
   failed: port_skew_slow
   checks: 16 passed, 1 failed

In the fresh clone sign-off had no locked limits to compare with and marked
``lock`` not applicable. The same check passed in run 011 in the working
copy, where the locked limits were found and matched.

.. list-table:: Before and after, sign-off's parasitics, worst of four ports where a port is named
   :header-rows: 1

   * - figure
     - run 007 (buf_8, first limits)
     - run 012 (buf_2, revised limits)
   * - per-port spread, slow / typical / fast
     - 0.540 / not run / 0.204 ns
     - 0.612 / 0.444 / 0.257 ns (ports 0 and 2 over 0.6 at slow)
   * - run 007 layout at the buf_2 edge with the bond pad, slow
     - 1.309 ns
     - (retuned, see run 010)
   * - spread, slow, at 1.22 / 1.54 / 2.20 ns rising edge at the pad
     - not measured
     - 0.804 / 0.612 / 1.154 ns (run 011 layout)
   * - setup slack, func, slow / typical / fast
     - +0.158 / +0.370 / +0.533 ns
     - +0.152 / +0.368 / +0.533 ns
   * - hold slack, worst of modes and corners
     - +0.080 ns
     - +0.051 ns (func, fast)
   * - hold slack, shift, slow
     - +0.080 ns
     - +0.170 ns
   * - DAQ window, slow
     - -0.142 to +1.042 ns
     - -0.112 to +1.048 ns
   * - tx_clk high / low at the pin, slow
     - 4.862 / 5.138 ns
     - 4.177 / 5.823 ns
   * - clk_core skew, insertion from the pad, slow
     - 0.167, 3.131 ns
     - 0.290, 2.986 ns
   * - rx_clk skew, insertion, slow, worst port
     - 0.100, 2.151 ns
     - 0.158, 2.877 ns
   * - timed and excepted endpoints
     - 46,142, 13,382
     - 46,141, 13,380
   * - power on the workload, of which pads
     - 77.8, 59.6 mW
     - 74.2, 55.2 mW
   * - static drop, VDD / VSS
     - 0.112% / 0.125%
     - 0.119% / 0.117%
   * - synthesized cells, placed cells, utilization
     - 27,283, 36,267, 54.3%
     - 26,927, 35,495, 54.3%
   * - die area
     - 7,344,659 um2
     - 7,344,659 um2 (goal at most 7,345,000)

.. list-table:: Density after fill, the kit's deck in sign-off's drc check, whole die
   :header-rows: 1

   * - layer
     - run 007 (metal fill only)
     - run 012
     - rule
   * - Activ
     - 30.79%
     - 38.79%
     - 35 to 55%
   * - GatPoly
     - 12.48%
     - 17.35%
     - at least 15%
   * - Metal1
     - 39.72%
     - 50.09%
     - 35 to 60%
   * - Metal2
     - 38.77%
     - 43.41%
     - 35 to 60%
   * - Metal3
     - 45.87%
     - 51.46%
     - 35 to 60%
   * - Metal4
     - 46.81%
     - 55.39%
     - 35 to 60%
   * - Metal5
     - 44.18%
     - 50.12%
     - 35 to 60%
   * - TopMetal1
     - 51.18%
     - 51.18%
     - 25 to 70%
   * - TopMetal2
     - 44.80%
     - 44.80%
     - 25 to 70%

The run 007 densities are those of the kit's deck run by hand on that GDS,
where 19 rules failed (the Activ and GatPoly totals and 17 metal windows in
the east logic). Run 012 has no density marker.

The views of this run passed their read-back, and the GDS view's checksum is
``92948acfaaa4cb25e8138d487f18e4952bb05c40d21b095f09b3e1be95fde232``, that of
the GDS that sign-off passed. The timing models differ from sign-off by at
most 419 ps (tx, pessimistic) and 25 ps (rx, optimistic) at slow.

What stays open: the per-port spread at slow on ports 0 and 2, which run
010 traces to the pads' falling delay and the length of the receive clock
path. It cannot stand in ``signoff/pending``, which takes only rows on the
sign-off command itself. Exceptions are as counted in run 009; this run
excepts 13,380 endpoints, two fewer than run 007, and was not counted line
by line again.

Corrections
-----------

Four statements above were wrong or incomplete and are corrected here, as of release
1.1 (run 014).

- The landed repository holds no ``v1.0`` tag, since tags do not travel with
  it. A release is named by its commit and its release run (runs index,
  Releases).
- The project's copy of ``signoff/pending`` may carry rows of its own, under
  keys without a colon, beside the ``tool:`` rows that the lock allows on
  the command's own checks. ``signoff lock`` passes with such a row, and
  sign-off reads it as the project's own. The spread miss could therefore
  have stood there.
- The clone of this run had no locked limits beside it, so ``lock`` was not
  applicable. Run 014 ran in a clone beside the working checkout, where
  ``lock`` is checked.
- The two endpoints that this run excepts fewer than run 007 are one pin
  counted twice, the input of run 007's only antenna diode (exception
  record, Recount on the release layout).
