Run 009: what every timing exception covers
===========================================

Sign-off of run 007 reported 17 exceptions and 13,382 excepted endpoints out
of 46,142 timed ones, and noted that the two DAQ multicycles need the
project's own proof. We counted what each exception covers, line by line, on
the layout of run 007 (``build/flow/final.def``) with sign-off's parasitics of
that run, at the slow corner and again at the fast one. The constraints are
those of commit 189a409. Their exceptions are the same text as in run 007's
constraints (commit 1f808e8), whose only other change is the board driver
(``sg13g2_buf_2`` for ``sg13g2_buf_8``), so the line numbers below are 4 or 5
higher than in run 007's sign-off report.

``scripts/exception_cover.py`` takes each exception line out of a copy of the
mode's SDC in turn, times the layout again with OpenROAD's timer, and
compares the worst setup and hold path of every endpoint in each path group.
An endpoint is covered by a line when that path changes its clock pair or
kind of check, or its slack moves by more than 1 ps. A setup line and a hold
line on the same points are also taken out together, and finally every path
exception at once, with the case analysis kept. The script fails when a
check inside one clock changes without a listed proof, when a capture flop
loses its input window, when a crossing lacks its bound or keeps a hold
check, or when the multicycles loosen a DAQ check.

Result
------

Both modes pass with no fault, and the counts are the same at slow and fast
except where noted. The timed endpoints are 19,824 in func and 26,318 in
shift, 46,142 in all, as sign-off counted them. There is no clock group, no
``set_disable_timing`` and no clock on an inner pin. ``tx_clk`` is generated on
its own output port. The arcs that ``report_disabled_edges`` lists are all
held by constants (case analysis and tie cells) or are the timer's default
preset and clear arcs, and none is cut to break a loop.

.. code-block:: text

   func: timed endpoints: 19824 setup, 19633 hold
   input window, max: 40 capture flops timed against their board clock
   input window, min: 40 capture flops timed against their board clock
   DAQ pins: 17, worst setup slack 0.158 ns with the multicycles, 10.158 ns without them
   crossing rx_clk0 to clk_core: 27 endpoints, max bound
   crossing clk_core to rx_clk0: 12 endpoints, max bound
   13 exceptions, 0 faults
   shift: timed endpoints: 26318 setup, 19904 hold
   4 exceptions, 0 faults

.. list-table:: Mode func, constraints of 189a409
   :header-rows: 1
   :widths: 6 30 8 40 16

   * - line
     - exception
     - endpoints
     - why that many
     - stands on
   * - 21
     - ``set_case_analysis 0`` on ``test_mode``
     - 8,299
     - Without it, ``clk_core`` would also clock the 680 receive flops and the
       write ports of the 8 queue SRAMs through the four clock muxes (2,480
       endpoints), and ``rst_n`` would reach 6,405 clears, 77 clock-gate
       enables and 9 other pins directly through the five reset bypass muxes.
       The 672 receive clears are in both groups.
     - the mode's definition
   * - 23
     - ``set_case_analysis 0`` on ``scan_en``
     - 0
     - No check appears or goes. It holds every SCE pin and every clock-gate
       test enable at 0 (19,318 arcs listed as disabled by SCE=0), and moves
       slacks by at most 0.3 ps through slews.
     - the mode's definition
   * - 58, 60
     - bound and no hold, every ``rx_clkN`` to ``clk_core``
     - 108
     - 4 ports x 27: the 10 write-pointer Gray bits, 15 bits of the five
       3-bit error-event Gray counters and the reset acknowledge into the
       first synchronizer stages, and the scan path from the chain's lockup
       latch to its first core flop.
     - unrelated clocks
   * - 59, 61
     - bound and no hold, ``clk_core`` to every ``rx_clkN``
     - 48
     - 4 ports x 12: the 10 pop-pointer Gray bits, the reset request and the
       core-ready flag into the first synchronizer stages.
     - unrelated clocks
   * - 68, 69
     - bound and no hold from ``rst_n``
     - 16
     - The 10 clears of the five reset synchronizers (two stages each), and
       six pins without a check where the bound ends: the five bypass mux
       inputs that the case analysis cuts, and the bond pad.
     - asynchronous input
   * - 81, 82
     - multicycle 0 (setup) and -1 (hold) to the DAQ pins
     - 17
     - ``tx_data[15:0]`` and ``tx_valid``, one path each from its output flop.
     - testbench assertion
   * - 88, 89
     - bound and no hold from ``scan_in``
     - 9
     - The scan data pins of the four chains' first flops
       (``u_rxN.fall_data[3]``), and five pins without a check: four bond
       pads and one antenna diode.
     - asynchronous input
   * - 96
     - bound to the status and scan outputs
     - 10
     - ``stat_link[3:0]``, ``stat_drop``, ``stat_error`` and ``scan_out[3:0]``.
     - quasi-static pins

.. list-table:: Mode shift, constraints of 189a409
   :header-rows: 1
   :widths: 6 30 8 40 16

   * - line
     - exception
     - endpoints
     - why that many
     - stands on
   * - 18
     - ``set_case_analysis 1`` on ``test_mode``
     - 6,458 (6,460 at fast)
     - The bypass takes ``rst_n``, so 6,397 clears lose the recovery and
       removal check from their reset synchronizer's output. 61 clock-gate
       enables (63 at fast) whose logic reads the reset net see another
       worst path.
     - the mode's definition
   * - 44, 45
     - bound and no hold from ``rst_n``
     - 6,485
     - The clears of all 6,407 flops, the enables of 77 clock gates, which
       are opened while the reset is low (``enable || !rst_n``), and the bond
       pad.
     - tester holds the clock
   * - 50
     - bound to the status outputs
     - 6
     - ``stat_link[3:0]``, ``stat_drop`` and ``stat_error``.
     - quasi-static pins

The hold false paths on ``rst_n`` and ``scan_in`` change nothing here, since
an input with no input delay has no hold check in either mode. They stay
because sign-off wants every asynchronous input bounded with
``set_max_delay`` and ``set_false_path -hold``. Sign-off counts each line by
the endpoints that its points reach, so it gives those lines the count of
their bound. With that rule our counts and sign-off's agree on every line:

.. list-table:: Excepted endpoints, summed over lines
   :header-rows: 1

   * - mode
     - sign-off, run 007
     - this run
     - distinct endpoints, path exceptions
   * - func
     - 406
     - 406 (108 + 48 + 108 + 48 + 16 + 16 + 17 + 17 + 9 + 9 + 10)
     - 208
   * - shift
     - 12,976
     - 12,976 (6,485 + 6,485 + 6)
     - 6,491
   * - both
     - 13,382
     - 13,382
     - 6,699

Paths that the specification times
----------------------------------

No exception reaches a path that the specification times:

* Input window. All 40 capture flops (4 ports, 4 data bits and the frame
  bit, both edges) keep their setup and hold checks against their own board
  clock in func, at both corners.
* DAQ window. The multicycle pair is the only exception on the 17 DAQ pins.
  With it, setup compares each output with the falling edge of ``tx_clk``
  that its own ``clk_core`` edge makes, worst slack +0.158 ns at slow and
  +0.533 ns at fast, against +10.158 and +10.533 ns with the pair taken out.
  Hold stays at +1.308 ns at slow and +1.404 ns at fast either way. The
  pair tightens setup by one period and leaves hold alone.
* Core paths. With every path exception taken out, every check inside one
  clock comes back with the same slack in both modes, apart from the 17 DAQ
  pins above.
* Crossings. The 156 crossing endpoints each have the 10 ns bound and no
  hold check, and no full false path or clock group cuts a crossing.
* Shift. The shift exceptions reach only clears, clock-gate enables, the
  status pins and the bond pad of ``rst_n``, and no scan data or scan enable
  pin.

The DAQ multicycles are the one exception inside one clock. They rest on the
testbench assertion, made in every bench run, that no DAQ output changes
while ``tx_clk`` is high (run 008), and a patch that launches the output
register on the falling edge fails it. No false path lies inside one clock.

Two comments say less than their lines cover. The crossing bound from each
``rx_clkN`` also covers the scan path from the chain's lockup latch to its
first core flop, which func never uses and shift times in one clock, while
the comment says that every path ends in a synchronizer. The ``rst_n`` bound
in shift also covers the 77 clock-gate enables, while the comment names only
the flop clears. Neither line was narrowed. Narrowing either would leave those
paths without any bound, or need a new exception for the same paths. Both
comments are still to be corrected.

Checks on the script and the constraints
----------------------------------------

On a copy of the func SDC whose bound and hold false path from each
``rx_clkN`` lose their ``-to [get_clocks clk_core]``, the script exits 1 with
4,650 faults: every capture flop loses its window, and 581 checks inside each
board clock change on each side.

``signoff run signoff/evb.toml --early build/flow/6_dplace.def --out
build/exc/early`` on the constraints of 189a409 gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 45 s
   PASS  constrained  19 of 19 items passed, 45 s
   PASS  sdc          26 of 26 items passed, 45 s
   figures: timed_endpoints=46129 exceptions=17 excepted_endpoints=13368 max_delays_ns=10 multicycles=-1
   SIGNOFF PARTIAL evb (not signed off): 4 passed; not applicable: placement

Not checked
-----------

The typical corner was not counted. Each endpoint is judged by its worst path
in each path group, so an excepted path that is never the worst in its group
is not seen. The crossings are not affected, because a first synchronizer
stage has no other path. The count rests on the timer's own matching of the
exception points, as sign-off's does. The multicycle pair rests on a bench
assertion, not on a formal proof, and the synchronizers themselves were
judged by sign-off's crossings check of run 007, not here. No constraint was
changed, so no whole sign-off was run.

Recount on the release layout
-----------------------------

Sign-off of run 012 reports 13,380 excepted endpoints, two fewer than run
007, and 46,141 timed ones, one fewer. We counted every exception again on
both layouts and compared the endpoints line by line. The two missing counts
are one pin, the input ``A`` of the antenna diode ``ANTENNA_1`` in run 007's
layout. It lies on the scan input net of chain 0, so both scan input lines
reach it (``set_max_delay`` and ``set_false_path -hold`` from ``scan_in*``),
and sign-off adds up each line's reach. Every other path exception covers as
many endpoints on both layouts, in both modes.

The diode was placed by the router's antenna repair after global routing,
which in run 007 found one violation and inserted this one diode on the net
from the ``scan_in[0]`` pad (``u_pad_scan_in_0/p2c``) to the slew buffer
``load_slew10125``, about 1.2 mm of Metal4 and Metal5 from the south pad to
the west side. It was the only diode in run 007's layout. In run 012 the
same net runs from the pad to a slew buffer at nearly the same spot
(``load_slew9440``), the same repair step found two violations and inserted
no diode, and no ``sg13g2_antennanp`` is left in the global-route DEF, the
final DEF or the final netlist. The ECO ran no antenna round in either run.
The diode's pin has no check, so the timer ends the scan input bound there,
as it does on the four bond pads.

Nothing in the scan input path itself changed. Those pads have no
edge-balancing stage, and the exception text is the same. The netlist and
placement differ throughout after the retuned edge-balancing stages of
commit f76a5f4 (27,283 against 26,927 synthesized cells, so the nets and
buffers are numbered anew) and the flow changes of run 010 (receive stages
next to their loads, a tighter skew bound for the clock trees). The global
routes differ with them, and so do the nets that cross the antenna limit.
The tx output branch and the ECO stages change no count. The 17 DAQ pins
keep their multicycle pair and the status and scan outputs their bound.

.. code-block:: text

   run 007, sign-off's timing facts, func, slow (each run's own line numbers)
   timed   ANTENNA_1/A
   covers  set_max_delay   constraints/func.sdc:83   9
   covers  set_false_path  constraints/func.sdc:84   9
   run 012
   covers  set_max_delay   constraints/func.sdc:90   8
   covers  set_false_path  constraints/func.sdc:91   8

   run 007, this recount
   constraints/func.sdc:90: set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
     covers 9 endpoints (9 setup, 0 hold)
   run 012
     covers 8 endpoints (8 setup, 0 hold)

.. list-table:: Run 007 and run 012 layouts, constraints of the work tree, slow
   :header-rows: 1

   * - figure
     - run 007
     - run 012
   * - timed endpoints, func setup / hold
     - 19,824 / 19,633
     - 19,823 / 19,633
   * - scan input bound and hold false path (func.sdc 90 and 91)
     - 9 and 9
     - 8 and 8
   * - excepted endpoints summed over lines, func / shift / both
     - 406 / 12,976 / 13,382
     - 404 / 12,976 / 13,380
   * - distinct endpoints, path exceptions
     - 6,699
     - 6,698
   * - faults, func / shift
     - 0 / 0
     - 0 / 0

The constraints are those of the work tree, whose exception text is the same
as that of 189a409. Comments added since move the func lines down by 2 and
the shift lines by 1 against the tables above. Sign-off's count and ours
differ only in the way this record already gives. The hold false paths
change no worst path, so the script counts none for them, and sign-off gives
them the count of their bound.

Two lists differ without a change in count. The crossing lines from each
``rx_clkN`` reach the scan data pin of the first core flop of each chain,
and all four flops are others in run 012, because the chains are stitched by
location. The shift case analysis on ``test_mode``, which sign-off does not
count among the excepted endpoints, moves from 6,458 to 6,462 endpoints by
the script's worst-path rule, all of the change in clock-gate enables.

What was run: ``scripts/exception_cover.py`` with its new ``--endpoints``
option, which writes each line's endpoints to ``covered.tsv``, in both modes
at the slow corner, on run 007's final DEF with run 007's sign-off SPEF and
on run 012's with its own, pinned to two cores (about 4.5 minutes a layout).
The final DEF and GDS of each layout have the checksums that its sign-off
report lists. We diffed the lists and read sign-off's timing facts of both
runs, whose timed endpoints in func differ by ``ANTENNA_1/A`` alone. The
typical and fast corners were not counted. No layout was rebuilt, so we did
not find which of the changes since run 007 moved that net's route, and the
router's log does not name the nets of the two violations in run 012.
