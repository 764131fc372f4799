# The 111 MHz grade: the layout of signoff/evb.toml, judged with clk_core and
# tx_clk at 9.0 ns on the cases written for that period
include = "signoff/evb_111.limits.toml"
design = "design_111.json"

# The final layout's paths stand in until the layout flow writes them.
[files]
synth = "build/flow/1_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "9.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "9.0" }

# Pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

# The kit has the SRAMs' fast view only at -55 C, and that view serves this
# corner.
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit views with the pad ring added, since the layout holds I/O and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Board loads
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_scan_out_*/pad", "u_pad_stat_*/pad"]
reason = "every output drives 10 pF on the board, above the 16 mA pad's max_capacitance of 2.1 pF at slow but inside its delay tables, which reach 15 pF"

# Crossings between the board clocks and clk_core
[[crossing]]
scheme = "synchronizer"
from = ["u_core.u_queue*.write_gray*", "u_core.u_queue*.event_gray*", "u_core.u_queue*.reset_ack"]
reason = "Gray write pointer, Gray error-event counts and the port reset acknowledge, each into a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchronizer"
from = ["u_core.u_queue*.pop_gray*", "u_core.u_queue*.reset_request", "u_core.u_queue*.core_ready"]
reason = "Gray read pointer, the port reset request and the core side's out-of-reset flag, each into a two-stage synchronizer on the port clock"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through one synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so rst_n clears every flop directly and the tester changes it only with the clock stopped"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chains are added after synthesis, and scan_en is low in normal operation"

# Lockup latches
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "one lockup latch in each scan chain, between the port's receive flops and the core flops, transparent while its clock is low, so that the hand-over holds in shift"

# The testbench's assertion that the DAQ outputs change only with a falling
# tx_clk, which the multicycles of the DAQ constraints rest on
[[fault]]
patch = "tests/cases/checks/daq_launch_edge.patch"
fails = "bench"

# The four-state reset check's reading of every register while rst_n is held,
# which finds a lost reset that no output shows
[[fault]]
patch = "tests/cases/checks/window_broadcast_reset.patch"
command = "python3 scripts/reset_x.py --out build/checks/reset_x_fault"
says = "register u_core.u_window.broadcast_height unknown"

# A link time-out of a port in the merge sets stat_error (revision 1's flag,
# which release 2.0 keeps)
[[fault]]
patch = "tests/cases/checks/timeout_flag_lost.patch"
fails = "bench"

# The errors run's records begun before the receive side is ready: one that is
# written, and a cut fragment that goes uncounted
[[fault]]
patch = "tests/cases/checks/early_record_written.patch"
fails = "bench:run/test=errors,cases=grade_111"

[[fault]]
patch = "tests/cases/checks/early_fragment_uncounted.patch"
fails = "bench:run/test=errors,cases=grade_111"

# Revision 3's rule: the design revision reads 3, a crosstalk veto leaves
# stat_drop alone, and a late pulse on every port sets it
[[fault]]
patch = "tests/cases/checks/revision_still_2.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/checks/veto_sets_drop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/checks/late_port2_not_flagged.patch"
fails = "bench"

# Slack that the layout keeps at this grade, every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.05

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Core power on the workload at typical, every instance but the pads, held
# at release 4.1's figure, receive spare groups included (release 4.0:
# 15.40 mW, release 3.0: 18.94 mW)
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 14.79

# The spare-cell list, written straight after the last stage
[[rebuilt]]
committed = "doc/tables/spare_cells.txt"
built = "build/flow/reports/spare_cells.txt"
