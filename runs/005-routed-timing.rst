Run 005: routed timing and sign-off slack
=========================================

The whole flow (``make final gds`` with six threads, from synthesis) takes
about 1 min 30 s to the final database and another 3 min 45 s for the GDS
with seal ring and metal fill. Detailed routing itself takes 7 s and ends
with no router violation and no antenna violation on the first pass. The
global route before it is the one of run 003 (36 gcell edges over the kept
capacity, none short of tracks).

The first routed figures read hold into the map SRAM 0.45 ns short at slow,
although the global routes had shown it met by 0.17 ns. The routed design
had in fact been timed with no wires at all: the router's
``extract_parasitics`` keeps its result from the timer, and the timer had
found all 36,940 drivers unannotated. The routed stages now write the
extraction as SPEF and read it back. The same path then reads +0.38 ns.

The ECO stage reads sign-off's own parasitics where a sign-off run has left
them. In its first form it gave each corner's file to the func scene alone,
so the shift scenes were timed without wires, showed 137 false hold misses,
and the stage routed 897 nets again to mend them. Each file now goes to
every scene of its corner, and the stage then agrees with sign-off to a few
picoseconds and finds nothing to repair.

.. list-table:: Worst slack (ns), mode func unless named
   :header-rows: 1

   * - stage, parasitics
     - setup slow
     - hold slow
     - hold fast
     - hold, shift slow
   * - clock tree, placement estimate
     - +0.129
     - +0.193
     - +0.100
     - -0.035 (18 rx pins)
   * - global route, route estimate
     - +0.153
     - +0.200
     - +0.100
     - +0.099
   * - routed, own extraction (nominal)
     - +0.124
     - +0.171
     - +0.085
     - +0.156
   * - final, sign-off's SPEF, ECO stage
     - +0.161
     - +0.183
     - +0.063
     - +0.131
   * - final, sign-off (``--only slack,electrical``)
     - +0.165
     - +0.183
     - +0.063
     - +0.077

The worst setup path at every stage is the DAQ output window,
``u_core.u_framer.tx_data[10]`` to ``tx_data[10]`` (output_setup); the worst
register-to-register setup at slow is +0.71 ns, from
``u_core.u_merger.in_record[69]`` to ``pair_b_first[4]``. The worst hold at
fast is ``u_core.u_merger.config_data[10]`` into the map SRAM's
``A_DIN[10]``, and in shift at slow ``rx_data1[2]`` into
``u_core.u_rx1.rise_data[2]``. The latter runs on the pad path, which takes
no buffers; it missed by 0.035 ns on the placement estimate and meets on
routed wires. Sign-off's electrical
check passed with no slew, capacitance or fanout violation; the worst fanout
is 8 at the limit of 8.

Sign-off's report, lines of ``slack`` and the figures::

   output_setup/func/slow_1p08V_125C 0.16536 ns, u_core.u_framer.tx_data[10]$_DFF_PN0_/Q to tx_data[10]
   hold/func/fast_1p32V_m40C 0.062824 ns, u_core.u_merger.config_data[10]$_DFF_PN0_/Q to u_core.u_map.u_ram.u_macro/A_DIN[10]
   hold/shift/slow_1p08V_125C 0.076813 ns, rx_data1[2] to u_core.u_rx1.rise_data[2]$_DFF_PN0_/D
   figures: period_ns=10 setup_slack_ns=0.16536 hold_slack_ns=0.062803

On the final layout the clock tree table, on placement estimates, gives
clk_core skew 0.109 ns and insertion 3.25 ns at slow (0.092 and 1.50 ns at
fast) and receive skew 0.085 ns at most. With sign-off's slow SPEF the latest
clk_core flop is 3.14 ns from its pad. The per-port spread is 0.38 to 0.44 ns
at slow and 0.16 to 0.19 ns at fast, and the DAQ margins are 4.08 and 4.71
ns at slow, 4.60 and 4.66 ns at fast. The design area is 2,048,398 um2 (54%
of the core) with 121,493 fill cells on top.

Not run here: sign-off's routing, antenna, DRC, LVS, power and IR checks, and
its ``clocks`` check, which a whole sign-off run makes. The clock tree and
per-port tables fail to read their own timer output once a SPEF is loaded
(a warning line lands among the arrivals), so their figures here rest on
placement estimates. The three SPEF files of the hand-off views hold the
same nominal extraction, since the kit has one set of rules.
