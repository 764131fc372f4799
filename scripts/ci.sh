#!/usr/bin/env bash
# Landing checks: function, flow through placement, equivalence, early
# sign-off and the floorplan rules. Every step runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
out=build/signoff
mkdir -p "$out" build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# reference model
step model_tests python3 -m pytest -q tests
step cases python3 scripts/check_cases.py --jobs 12

# RTL, bench, coverage and mutants
step function signoff run signoff/evb.toml --only lock,design,bench,coverage,mutants --out "$out/ci-function"
step function_111 signoff run signoff/evb_111.toml --only lock,design,bench --out "$out/ci-function-111"

# every port against release 3.0's RTL, cycle for cycle at both grades, and
# that the comparison still fails on an output one cycle late
step pins python3 scripts/compare_pins.py --out build/ci/pins
step pins_bad_input python3 tests/cases/checks/bad_pins.py --out build/ci/bad_pins

# clock gates of the merger, queue and window proven against release 3.0's
# units at the chip's window depth, and that each proof still fails on its
# bad patches and on a miter at another depth
step gate_proofs python3 scripts/prove_gates.py --out build/ci/formal
step gate_proofs_bad_input python3 scripts/prove_gates.py --bad --out build/ci/formal
step gate_proofs_depth_bad_input python3 tests/cases/checks/bad_window_depth.py --out build/ci/bad_window_depth

# flow through placement with its own checks, then equivalence
step flow make FLOW_DIR="$flow" ci-flow
step equivalence make FLOW_DIR="$flow" equivalence

# constraints on the placed design
step early signoff run signoff/evb.toml --early "$flow/6_dplace.def" --out "$out/ci-early"
step early_111 signoff run signoff/evb_111.toml --early "$flow/6_dplace.def" --out "$out/ci-early-111"

# spare groups on the placed design, and that their check still fails on a
# group taken out
step spares python3 scripts/spare_list.py --def "$flow/6_dplace.def" --max-distance 500
step spares_bad_input python3 tests/cases/checks/bad_spares.py --def "$flow/6_dplace.def"

# floorplan and scan targets, and that the check still fails on bad input
step floorplan python3 scripts/check_floorplan.py --def "$flow/6_dplace.def" --netlist "$flow/1_synth.v"
step floorplan_bad_input python3 tests/cases/checks/bad_floorplan.py --def "$flow/6_dplace.def" --netlist "$flow/1_synth.v"

# the check of the space beside wide TopMetal2 lines finds the misses drawn
# in small layouts (the check itself reads the GDS in make signoff)
step wide_space_bad_input python3 tests/cases/checks/bad_wide_space.py --work build/ci/bad_wide_space

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
