Run 030: the shift-mode reset path of release 4.1, and the board-edge range
===========================================================================

In scan shift, sign-off bounds ``rst_n`` to one core period at every flop
and at the enable of every clock gate. The worst of these paths fell from
+4.156 ns on release 4.0 (run 026) to +1.788 ns at 100 MHz and +0.788 ns at
111 MHz on release 4.1 (run 029). It meets every goal, but it had not been
traced. We rebuilt release 4.1 from commit 961af2b in an empty build folder
(``make FLOW_DIR=build/flow FLOW_THREADS=8 final``, 2 min 29 s on four
cores). Its ``final.def`` equals run 029's byte for byte (sha256
ac62f566...b670daf0). Sign-off's ``slack`` check then ran on it at both
grades (71 s and 65 s) and passed 39 of 39 items each, with
``timing/shift/slow_1p08V_125C/setup.rpt`` identical to run 029's.

The path
--------

Both releases end worst at the data gate of a window entry, whose enable is
``write || !rst_n`` (a NAND of the inverted write and the reset). The
release 4.1 path at slow, from sign-off's report, with the middle cut:

.. code-block:: text

   Fanout  Cap      Slew    Delay   Time
        2  232.784  0.5937  0.4686  0.4686 v rst_n (in)
        1   17.517  0.1944  0.9954  1.4640 v u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1   34.156  0.0471  0.1843  1.6483 v rebuffer1998/X (sg13g2_buf_8)
        ...                                  (8 buffers)
        1    8.339  0.0691  0.2199  2.8431 v u_core.u_clocks.u_core_reset.u_bypass/X (sg13g2_mux2_2)
        1   38.549  0.0467  0.1465  2.9896 v rebuffer5407/X (sg13g2_buf_8)
        ...                                  (31 buffers)
        7   44.257  0.1325  0.2580  7.5176 v rebuffer6024/X (sg13g2_buf_2)
        1   68.707  0.4443  0.4055  7.9231 ^ _22703_/Y (sg13g2_nand2_1)
                    0.4455  0.0198  7.9429 ^ u_core.u_window.g_entry[19].u_entry.u_data_gate.u_cell/GATE
                           10.0000          max_delay
                           -0.2688  9.7312  library setup time
                                    1.7883  slack (MET)

To see release 4.0's path and the places of its cells, we loaded each
release's sign-off netlist and slow parasitics with ``constraints/shift.sdc``
in OpenROAD's timer, and walked the reset nets of each stage's DEF. The
data arrival matches sign-off's to the picosecond. The setup time of the
gate comes out 6 to 10 ps larger than sign-off's, so the slacks below are
sign-off's own. The same endpoint, entry 19's data gate, is among the worst
in both releases (+4.193 ns on release 4.0).

.. list-table:: Shift-mode ``rst_n`` to entry 19's data gate, slow, 100 MHz grade
   :header-rows: 1

   * - stage
     - release 4.0 (run 026)
     - release 4.1 (this run)
   * - ``rst_n`` input and pad, arrival at ``p2c``
     - 1.461 ns
     - 1.464 ns
   * - pad to the core reset bypass mux
     - 6 buffers, 1.005 ns, 1,464 um Manhattan
     - 9 buffers, 1.161 ns, 1,522 um
   * - bypass mux (``mux2_2``) and its place
     - 0.218 ns at (685.2, 1801.2)
     - 0.218 ns at (433.7, 1994.0)
   * - mux to the NAND in front of the gate
     - 12 buffers, 2.293 ns
     - 33 buffers, 4.677 ns
   * - cells on that chain
     - 5 buf_16, 2 buf_8, 1 buf_4, 2 buf_2, 2 buf_1
     - 15 buf_16, 14 buf_8, 4 buf_2
   * - that chain's length along its buffers (straight line)
     - 2,838 um (2,054 um)
     - 3,613 um (2,211 um)
   * - NAND and the wire to ``GATE``
     - 0.515 ns, 89 fF, 650 um routed
     - 0.423 ns, 69 fF, 433 um routed
   * - arrival at ``GATE``
     - 5.493 ns
     - 7.943 ns
   * - gate's clock arrival in shift (not counted by the bound)
     - 1.95 to 2.27 ns
     - 2.11 to 2.45 ns
   * - ``GATE`` setup (sign-off)
     - 0.315 ns
     - 0.269 ns
   * - slack at 10.0 / 9.0 ns
     - +4.193 / +3.193 ns
     - +1.788 / +0.788 ns
   * - reset tree below the mux: buffers, levels, loads
     - 1,102, 16, 5,862
     - 1,113, 36, 5,854
   * - routed wire of the path's nets, pad to ``GATE``
     - 5,824 um in 22 nets
     - 6,159 um in 45 nets

Cause
-----

The 2.45 ns of extra arrival are almost all in the number of buffers. The
chain from the bypass mux to the window takes 33 buffers where release 4.0
took 12 (+2.38 ns), and the pad side has three more (+0.16 ns). The wire is
not the cause. The routed length of the path's nets grew by 6%, and the
distance from the pad through the mux and the NAND to the gate is the same
in both releases (4,155 against 4,166 um Manhattan), although the
synchronizer now sits 250 um further west. Its buffers stand at x 428 um or
more, east of the receive strip, whose blockages are a few microns wide at x
380 to 420 um in the ports' own rows, and the spare groups' reserves are
release 4.0's. The chain is a tree that goes down to y 962 um and back up to
the window at y 1,160 to 1,525 um. In release 4.1, 3,871 of the 5,854 reset
loads hang 22 to 36 levels below the mux, where release 4.0's deepest load
was at 16.

The reset tree is made by the placer's timing-driven repair, about 1,000
``rebuffer`` cells below the mux in both releases. Synthesis leaves it as
two levels of six to eight buffers. Up to the stitched layout the flow times
the func mode alone. There the tree starts at the synchronizer's
``released`` flop, which needs neither the pad nor its 2.8 ns to the mux, so
even release 4.1's tree leaves +2.66 ns at 9.0 ns in func (entry 19's gate,
final layout, sign-off's parasitics) and its depth costs nothing. The shift
bound from the pin is first timed at the clock tree stage, and its repair
works only on ends that fail:

.. list-table:: Worst shift-mode ``rst_n`` slack at slow through the flow, at the flow's 9.0 ns
   :header-rows: 1

   * - stage
     - release 4.0
     - release 4.1
   * - stitched layout (open timer, placement estimate)
     - -1.483 ns, 526 reset ends failing
     - +0.287 ns, none failing
   * - clock tree stage, before its repair (the flow's own log)
     - -1.471 ns at ``u_queue3.u_write_sync.stage[4]/RESET_B``
     - +0.304 ns, all shift ends met
   * - reset tree levels below the mux, stitched to clock tree stage
     - 24 to 14
     - 29 to 36
   * - final database (the flow's own report)
     - above +2.93 ns
     - +0.994 ns
   * - sign-off
     - +3.156 ns
     - +0.788 ns

In release 4.0 the detailed placement's repair for slew chained 18 buffers
onto the pad side of ``rst_n`` (28 levels to the receive 3 synchronizer). On
the stitched layout 526 reset ends failed the shift bound, and 531 shift
ends failed at the clock tree stage, so its repair rebuilt the reset network
along with the rest (2,278 buffers removed over the design). It cut the tree
below the core mux to 14 levels at that stage, and 16 on the final database.
Release 4.0's +4.156 ns was a side effect
of that repair. In release 4.1 the pad side stayed at 13 levels up to the
stitched layout, every shift end met the bound by +0.304 ns before the
repair, and the repair never touched the reset tree. Its work on func paths
left the tree at 36 levels.

We found no fault in the constraints. The shift bound is one core period of
the grade, and its endpoints are the flops and the clock gates' enables that
its comment names.

Fix for the next base layout
----------------------------

The fix is not made here, because it moves the layout. For the next base
layout we propose to build the core reset tree on purpose once placement is
done, instead of leaving it to the placer's repair. After detailed
placement, the buffers below ``u_core.u_clocks.u_core_reset.u_bypass/X``
are removed by name and the net is buffered again by fanout and distance
(``remove_buffers`` with an explicit, non-empty list, then
``repair_design``). Then the depth follows the 5,854 loads at a fanout of 8
(five levels) and the reach of about 2,200 um, not the history of func
repairs. The stitch stage should also time the shift mode and report the
reset bound's slack, so that a deep tree shows before the clock tree is
built.

The gain is estimated from the path's figures. With release 4.0's 12 buffers
(2.29 ns) from the mux to the NAND in place of 33 (4.68 ns), the arrival at
the gate falls by about 2.4 ns, and the slack goes back to about +4.2 ns at
100 MHz and +3.2 ns at 111 MHz. Five fanout levels and about eight repeaters
over the reach, at the 0.14 ns that a stage of this chain takes, would come
to about 1.8 ns and so a gain nearer 2.8 ns. A second, smaller item is the
NAND in front of each entry's data gate. At the clock tree stage entry 19's
gate moves 430 um (660 um in release 4.0) towards its registers and the NAND
stays, so a ``nand2_1`` drives 69 to 89 fF of wire (0.42 to 0.52 ns). A NAND
beside the gate, or a larger one, would save about 0.2 ns. The item stays
open. The path meets every goal as it is.

Board-edge range
----------------

We measured the two ends of the board-edge range of the integration notes
(Clocks) again as in runs 013 and 022. ``scripts/port_skew.tcl`` ran on this
run's ``final.def`` with sign-off's parasitics of the 111 MHz grade (the
100 MHz grade's are the same file bar the date line) at slow, typical and
fast, with ``EVB_BOND_PAD_PF`` at 0.04 and 0.25 pF in place of 0.11 pF. At
0.11 pF the same files give run 029's tables exactly, and the edges at the
pad pin are the same as on release 3.0.

.. list-table:: Worst port's spread at the ends of the board-edge range, ns (limit 0.6), release 3.0 (run 022) in parentheses
   :header-rows: 1

   * - edge at the pad pin, slow, rising / falling
     - slow
     - typical
     - fast
   * - 1.218 / 0.940 ns (0.04 pF)
     - 0.804 (0.791)
     - 0.562 (0.556)
     - 0.357 (0.353)
   * - 2.196 / 1.718 ns (0.25 pF)
     - 1.034 (1.070)
     - 0.493 (0.519)
     - 0.312 (0.330)

.. list-table:: Spread of ports 0 / 1 / 2 / 3, ns
   :header-rows: 1

   * - bond pad
     - slow
     - typical
     - fast
   * - 0.04 pF
     - 0.796 / 0.802 / 0.804 / 0.800
     - 0.557 / 0.560 / 0.562 / 0.559
     - 0.354 / 0.356 / 0.357 / 0.356
   * - 0.11 pF (run 029)
     - 0.569 / 0.572 / 0.575 / 0.571
     - 0.452 / 0.456 / 0.458 / 0.455
     - 0.274 / 0.276 / 0.277 / 0.275
   * - 0.25 pF
     - 1.029 / 1.032 / 1.034 / 1.031
     - 0.490 / 0.491 / 0.493 / 0.491
     - 0.310 / 0.311 / 0.312 / 0.310

Port 2 is the worst at every corner and both ends. The figures are within
36 ps of release 3.0's. Typical and fast meet the limit over the whole range,
and slow meets it only near the design edge. At slow the script exits 1 at
both ends because the spread is over 0.6 ns, which is the figure measured
and not a failed run. The input window itself is met with +2.126 ns of
setup slack (``u_core.u_rx1.fall_data[3]``) and +2.050 ns of hold slack
(``u_core.u_rx2.rise_data[1]``) at slow, from sign-off at both grades.

Not checked
-----------

No layout was built with the proposed fix, so its gain is an estimate from
the path's figures. The clock tree stage's database before its repair is not
saved. Its figures come from the flow's log, and the stitched layout's from
the open timer on placement estimates. We did not find out why the placer
put the synchronizer at the west edge. It shares a tie net with the
receive 0 and 1 synchronizers and a scan-enable net with queue 1's pointer
flops there, but the total distance did not change, so the place does not
explain the loss. The 111 MHz path was read from sign-off's report alone,
and shift was read at slow only. The reset's hold is a false path and was
not looked at. No other sign-off check ran, and the timing scripts of this
trace are not kept in the repository.
