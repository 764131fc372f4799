#!/usr/bin/env python3
"""Small evb_chip netlists with planted timing faults, and the table scripts run on them."""

import subprocess
import sys
from pathlib import Path

OUT = Path("build/sdc/cases")


class Netlist:
    def __init__(self):
        self.lines = []
        self.count = 0

    def wire(self, name):
        self.lines.append(f"  wire {name};")
        return name

    def cell(self, master, pins):
        self.count += 1
        self.lines.append(f"  {master} u_cell{self.count} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")

    def chain(self, master, net, length, label):
        for step in range(length):
            out = self.wire(f"{label}_{step}")
            self.cell(master, {"A": net, "X": out})
            net = out
        return net

    def in_pad(self, port, label):
        out = self.wire(f"{label}_pad")
        self.lines.append(f"  sg13g2_IOPadIn u_pad_{label} (.pad({port}), .p2c({out}));")
        return out

    def out_pad(self, port, label, net):
        self.lines.append(f"  sg13g2_IOPadOut16mA u_pad_{label} (.pad({port}), .c2p({net}));")

    def balance(self, net, label):
        # One switching input per gate, the others tied to constants
        stages = [("sg13g2_nand4_1", "1"), ("sg13g2_nor4_1", "0"), ("sg13g2_nand4_1", "1"), ("sg13g2_nor4_1", "0")]
        for step, (master, tie) in enumerate(stages):
            out = self.wire(f"{label}_b{step}")
            self.cell(master, {"A": f"tie{tie}", "B": f"tie{tie}", "C": f"tie{tie}", "D": net, "Y": out})
            net = out
        for step in range(2):
            out = self.wire(f"{label}_i{step}")
            self.cell("sg13g2_inv_2", {"A": net, "Y": out})
            net = out
        return net

    def flop(self, name, data, clock, reset):
        out = self.wire(f"{name}_q")
        self.lines.append(f"  sg13g2_dfrbp_1 {name} (.D({data}), .CLK({clock}), .RESET_B({reset}), .Q({out}), .Q_N());")
        return out


def write_case(path):
    """Port 1 has one data bit behind a delay cell, tx_data[5] leaves late,
    and one core flop hangs behind a long buffer chain."""
    ports = [f"input [3:0] rx_data{port}, input rx_frame{port}, input rx_clk{port}" for port in range(4)]
    ports += ["output [15:0] tx_data, output tx_valid, output tx_clk, input clk_core, input rst_n, input test_mode",
              "input scan_en, input [3:0] scan_in, output [3:0] scan_out, output [3:0] stat_link, output stat_drop, output stat_error"]
    net = Netlist()
    net.lines.append("module evb_chip (" + ", ".join(ports) + ");")
    net.wire("tie0")
    net.wire("tie1")
    net.cell("sg13g2_tielo", {"L_LO": "tie0"})
    net.cell("sg13g2_tiehi", {"L_HI": "tie1"})
    core_clock = net.balance(net.in_pad("clk_core", "clk_core"), "clk_core")
    reset = net.in_pad("rst_n", "rst_n")
    select = net.in_pad("test_mode", "test_mode")
    net.in_pad("scan_en", "scan_en")

    taps = []
    for port in range(4):
        clock = net.wire(f"rx_clock{port}")
        net.cell("sg13g2_mux2_2", {"A0": net.balance(net.in_pad(f"rx_clk{port}", f"rx_clk{port}"), f"rx_clk{port}"),
                                   "A1": core_clock, "S": select, "X": clock})
        inverted = net.wire(f"rx_clock{port}_n")
        net.cell("sg13g2_inv_2", {"A": clock, "Y": inverted})
        bits = [(f"rx_data{port}[{bit}]", f"rx_data{port}_{bit}") for bit in range(4)] + [(f"rx_frame{port}", f"rx_frame{port}")]
        for pin, label in bits:
            data = net.balance(net.in_pad(pin, label), label)
            if (port, label) == (1, "rx_data1_2"):
                data = net.chain("sg13g2_dlygate4sd3_1", data, 1, f"{label}_late")
            rising = net.flop(f"u_core_rx{port}_rise_{label}", data, clock, reset)
            falling = net.flop(f"u_core_rx{port}_fall_{label}", data, inverted, reset)
            taps += [rising, falling]

    # Core side
    merged = net.wire("merged")
    net.cell("sg13g2_xor2_1", {"A": taps[0], "B": taps[-1], "X": merged})
    inverted = net.wire("tx_clock")
    net.cell("sg13g2_inv_2", {"A": core_clock, "Y": inverted})
    net.out_pad("tx_clk", "tx_clk", inverted)
    for bit in range(16):
        data = net.flop(f"u_core_tx_data_{bit}", merged, core_clock, reset)
        if bit == 5:
            data = net.chain("sg13g2_dlygate4sd3_1", data, 4, "tx_late")
        net.out_pad(f"tx_data[{bit}]", f"tx_data_{bit}", data)
    net.out_pad("tx_valid", "tx_valid", net.flop("u_core_tx_valid", merged, core_clock, reset))
    late_clock = net.chain("sg13g2_buf_1", core_clock, 8, "late_clock")
    for bit in range(4):
        scan = net.in_pad(f"scan_in[{bit}]", f"scan_in_{bit}")
        net.out_pad(f"scan_out[{bit}]", f"scan_out_{bit}", net.flop(f"u_core_scan_{bit}", scan, core_clock, reset))
        net.out_pad(f"stat_link[{bit}]", f"stat_link_{bit}", net.flop(f"u_core_link_{bit}", merged, core_clock, reset))
    net.out_pad("stat_drop", "stat_drop", net.flop("u_core_drop", merged, late_clock, reset))
    net.out_pad("stat_error", "stat_error", net.flop("u_core_error", merged, core_clock, reset))
    net.lines.append("endmodule")
    path.write_text("\n".join(net.lines) + "\n")


# Each script must fail on the case, and name the planted fault
EXPECTED = {
    "port_skew.tcl": r"slow\s+1\s.*FAIL",
    "output_table.tcl": r"tx_data\[5\]\s.*FAIL",
    "clock_tree.tcl": r"clk_core\s.*FAIL",
}


def main():
    import re
    OUT.mkdir(parents=True, exist_ok=True)
    case = OUT / "timing_case.v"
    write_case(case)
    misses = 0
    for script, pattern in EXPECTED.items():
        log = OUT / f"{Path(script).stem}.log"
        env = {"EVB_LAYOUT": str(case), "EVB_CORNER": "slow", "EVB_OUT": str(OUT / "tables")}
        run = subprocess.run(["openroad", "-no_init", "-exit", f"scripts/{script}"], capture_output=True, text=True,
                             env={**__import__("os").environ, **env})
        log.write_text(run.stdout + run.stderr)
        seen = run.returncode != 0 and re.search(pattern, run.stdout)
        print(f"{script}: {'fails as it should' if seen else 'MISSED the planted fault'} (exit {run.returncode}, log {log})")
        misses += not seen
    print(f"{len(EXPECTED) - misses} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
