include = "signoff/evb.limits.toml"
design = "build/rev1/design.json"

# Revision 1: the patched sources' synthesis is the reference of the patched
# layout
[files]
synth = "build/rev1/flow/1_synth.v"
def = "build/rev1/flow/final.def"
gds = "build/rev1/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# The layout is release 1.1's final database with the gate patch. The open
# tools that sign-off runs cannot read the router's own database format, so
# the start is the DEF that the same stage wrote beside it.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_core.u_status.timeout_seen$_DFF_PN0_"]
reason = "the time-out flag's register is the patch's one new sink of the clk_core tree, on the nearest leaf with room for it; no tree cell or other sink changes"

# The patch has six gates: two AND-OR-inverts and a NAND that gather the four
# ports' time-outs, the register that holds them for a cycle, the OR into
# stat_error and the AND on status word 0 bit 10. Repairs may add one hold
# delay cell on each of the four new register-to-register hops (into the
# register's data and scan inputs, and from it to stat_error and to its scan
# successor), so no more than ten cells are added.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Nets whose pins the patch changes: the 6 new nets, the 8 time-out register
# outputs, stat_error with its new scan load, the old data nets of stat_error
# and of the status bit, the index decode, and the clock, reset and
# scan-enable leaves of the new register, 21 in all. The router may also move
# a few wires beside the new pins; the held-wire check keeps every clock,
# receive-band and DAQ output net out of those. The bound of 28 was set while
# the patch still had two hold cells (23 nets and five moved wires); the
# final patch has none, and the router moved seven nets in the release run.
[[goal]]
figure = "nets_rerouted"
max = 28

# Faults of revision 1: the patch without the time-out flag and without the
# design revision must each fail the testbench
[[fault]]
patch = "eco/faults/without_timeout_flag.patch"
build = "make rev1-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/without_revision.patch"
build = "make rev1-sources"
fails = "bench"

# Faults of release 1.1 that the revision's bench must still catch, planted
# in the sources before the revision's patches are applied
[[fault]]
patch = "tests/cases/checks/daq_launch_edge.patch"
build = "make rev1-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/checks/early_record_written.patch"
build = "make rev1-sources"
fails = "bench:run/test=errors,cases=cases"

[[fault]]
patch = "tests/cases/checks/early_fragment_uncounted.patch"
build = "make rev1-sources"
fails = "bench:run/test=errors,cases=cases"
