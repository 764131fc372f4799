#!/usr/bin/env bash
# Simulator run for the check benches:
# simulate.sh [--gates] [--define NAME]... [--random-start MODULE:SEED] FILES.f TOP SEED [+PLUSARG]...
set -euo pipefail

options=()
while [ $# -gt 0 ] && [[ $1 == --* ]]; do
    case $1 in
        --gates)
            options+=(-nospecify)
            ;;
        --define)
            options+=(-D "$2")
            shift
            ;;
        --random-start)
            # Every register of MODULE from a random two-state value drawn
            # with SEED, in place of X
            options+=("--two-state=random:${2#*:}" --two-state-module "${2%%:*}")
            shift
            ;;
        *)
            echo "simulate.sh: unknown option $1" >&2
            exit 2
            ;;
    esac
    shift
done
if [ $# -lt 3 ]; then
    echo "simulate.sh: expected FILES.f TOP SEED" >&2
    exit 2
fi
files=$1
top=$2
seed=$3
shift 3
for word in "$@"; do
    if [[ $word != +* ]]; then
        echo "simulate.sh: $word is no plusarg" >&2
        exit 2
    fi
done

# Four states, every register and memory from X unless --random-start is
# given. SIM_BUILD_THREADS lowers the build's threads where several runs go
# side by side.
exec "${SIM_TOOL:-poppy}" sim -f "$files" --top "$top" --seed "$seed" --threads 1 \
    --build-threads "${SIM_BUILD_THREADS:-2}" "${options[@]}" "$@"
