#!/usr/bin/env bash
# The project's own checks beside sign-off, on the final layout. Every check
# runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
report=${SIGNOFF_OUT:-build/signoff/evb}
out=${CHECKS_OUT:-build/checks/signoff}
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=$out/$name.log
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

# timing tables on the final layout with sign-off's parasitics
tables() {
    local script=$1 corner=$2 spef=$3
    EVB_LAYOUT=$flow/final.def EVB_CORNER=$corner EVB_SPEF=$spef EVB_OUT=$out/tables \
        openroad -exit -no_init -no_splash -threads 4 "scripts/$script.tcl"
}
spef() {
    ls "$report"/parasitics/*"$1"*.spef 2>/dev/null | head -n 1
}
for corner in slow typ fast; do
    parasitics=$(spef "$corner")
    if [ -z "$parasitics" ]; then
        echo "== tables at $corner: no sign-off parasitics under $report/parasitics"
        failed=$((failed + 1))
        failures+=("parasitics_$corner")
        continue
    fi
    step "port_skew_$corner" tables port_skew "$corner" "$parasitics"
    step "output_table_$corner" tables output_table "$corner" "$parasitics"
    step "clock_tree_$corner" tables clock_tree "$corner" "$parasitics"
done

# scan shift through every chain, and X after reset
step scan_shift python3 scripts/scan_shift.py --netlist "$flow/final.v" --chains "$flow/reports/scan_chains.txt"
step scan_shift_bad_input python3 tests/cases/checks/bad_scan.py --netlist "$flow/final.v" \
    --unstitched "${UNSTITCHED:-$flow/6_dplace.v}" --unstitched-chains "${UNSTITCHED_CHAINS:-$flow/reports/scan_chains.txt}"
step reset_x_rtl python3 scripts/reset_x.py
step reset_x_final python3 scripts/reset_x.py --netlist "$flow/final.v"
step reset_x_bad_input python3 tests/cases/checks/bad_reset.py --netlist "$flow/1_synth.v"

# every port against release 3.0's RTL, cycle for cycle at this grade, and
# that the comparison still fails on an output one cycle late
# power by group of cells and by unit, read from sign-off's report before a
# later run empties its folder, and that the split fails on a bad report
step power_split python3 scripts/power_split.py "$report" "$flow/final.v" --out "$out/power_split.txt"
step power_split_bad_input python3 tests/cases/checks/bad_power_split.py --signoff "$report" --netlist "$flow/final.v" \
    --work "$out/bad_power_split"

step pins python3 scripts/compare_pins.py --period-ns "${CORE_PERIOD_NS:-10.0}" --out "$out/pins"
step pins_bad_input python3 tests/cases/checks/bad_pins.py --period-ns "${CORE_PERIOD_NS:-10.0}" --out "$out/bad_pins"

# the clock gates proven against release 3.0's units at the chip's window
# depth, and every bad patch and a miter at another depth caught (the proofs
# do not depend on the grade)
step gate_proofs python3 scripts/prove_gates.py --out "$out/formal" --work "$out/formal_work"
step gate_proofs_bad_input python3 scripts/prove_gates.py --bad --out "$out/formal" --work "$out/formal_work"
step gate_proofs_depth_bad_input python3 tests/cases/checks/bad_window_depth.py --out "$out/bad_window_depth"

# latencies, utilization and the floorplan rules
step latency python3 scripts/latency.py
step floorplan python3 scripts/check_floorplan.py --def "$flow/final.def" --netlist "$flow/1_synth.v"

# spare groups within reach of every clk_core register and unmoved since
# placement, and that the check still fails on a group taken out
step spares python3 scripts/spare_list.py --def "$flow/final.def" --max-distance "${SPARE_MAX_DISTANCE:-500}" \
    --placed-as "${SPARES_PLACED:-$flow/6_dplace.def}" ${SPARES_USED:+--used "$SPARES_USED"} --out "$out/spares.txt"
step spares_bad_input python3 tests/cases/checks/bad_spares.py --def "$flow/final.def" ${SPARES_USED:+--used "$SPARES_USED"}

# an ECO's held wires against its start layout, and that the check still
# fails on a moved wire
if [ -n "${ECO_START_DEF:-}" ]; then
    step held_wires python3 scripts/compare_wires.py --start "$ECO_START_DEF" --final "$flow/final.def" \
        --changed "$ECO_CHANGED" --report "$out/held_wires.txt"
    step held_wires_bad_input python3 tests/cases/checks/bad_wires.py --start "$ECO_START_DEF" \
        --final "$flow/final.def" --changed "$ECO_CHANGED"
fi

# an ECO's tables, line by line against its start layout's, and that the
# comparison still fails on a changed line
if [ -n "${TABLES_REFERENCE:-}" ]; then
    step tables_unchanged python3 scripts/compare_tables.py --reference "$TABLES_REFERENCE" --tables "$out/tables"
    step tables_unchanged_bad_input python3 tests/cases/checks/bad_tables.py --reference "$TABLES_REFERENCE" \
        --tables "$out/tables"
fi

# the kit's recommended space beside a wide TopMetal2 line (TM2.bR), which
# sign-off's DRC leaves out, read on the final GDS, and that the check still
# finds the misses drawn in small layouts
step wide_space python3 scripts/wide_space.py --gds "$flow/final.gds" --report "$out/wide_space.txt"
step wide_space_bad_input python3 tests/cases/checks/bad_wide_space.py --work "$out/bad_wide_space"

# static drop per rail, as sign-off reports it, against the specification's 3%
step ir_drop python3 scripts/ir_drop.py "$report/report.json" --limit 3.0

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
