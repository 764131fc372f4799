#!/bin/bash
# Build and check the Murphi models of the merger and the window.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="${MODEL_OUT:-$root/build/murphi}"
limit=300
threads=2
mkdir -p "$out"

for tool in rumur cc timeout stdbuf python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0

# build one model into a verifier
build() {
  local name=$1 source=$2
  rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$source" \
    > "$out/$name.rumur.log" 2>&1 || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.cc.log" 2>&1 || return 1
}

# Run a verifier under the time limit, keeping the log without progress lines.
# A liveness proof still open at the limit ends with exit 124, never a pass.
# Line buffering keeps the log of a stopped run, which shows the phase it was in.
run() {
  local name=$1 start end status
  start=$(date +%s)
  timeout "$limit" stdbuf -oL "$out/$name" 2>&1 | grep -v '^[[:space:]]*thread [0-9]*:' \
    | grep -v 'further liveness constraints proved' > "$out/$name.log"
  status=${PIPESTATUS[0]}
  end=$(date +%s)
  echo $((end - start)) > "$out/$name.seconds"
  return "$status"
}

summary() {
  local name=$1
  grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | sed 's/^[[:space:]]*//; s/\.$//'
}

for model in evb_merge evb_window; do
  if ! build "$model" "$here/$model.m"; then
    echo "FAIL: $model does not build (see $out/$model.rumur.log, $out/$model.cc.log)"
    failures=$((failures + 1))
    continue
  fi
  run "$model"
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $model ran past $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$model.log"; then
    echo "FAIL: $model, exit $status"
    grep -A2 'error trace for the error' "$out/$model.log"
    failures=$((failures + 1))
  else
    echo "PASS: $model, $(summary "$model"), $(cat "$out/$model.seconds") s wall"
  fi
done

# Planted errors: each copy must fail on the named property, which shows that
# the checks can fail.
planted() {
  local model=$1 name=$2 from=$3 to=$4 expect=$5 copy="$out/$2.m" status
  if ! python3 -c 'import sys; s = open(sys.argv[1]).read(); sys.exit(sys.argv[3] not in s or open(sys.argv[2], "w").write(s.replace(sys.argv[3], sys.argv[4], 1)) is None)' \
      "$here/$model.m" "$copy" "$from" "$to"; then
    echo "FAIL: planted error $name no longer applies to $model"
    failures=$((failures + 1))
    return
  fi
  if ! build "$name" "$copy"; then
    echo "FAIL: planted error $name does not build"
    failures=$((failures + 1))
    return
  fi
  run "$name"
  status=$?
  if [ "$status" -ne 0 ] && grep -qF -- "$expect" "$out/$name.log"; then
    echo "PASS: planted error $name found ($expect)"
  else
    echo "FAIL: planted error $name not found, exit $status"
    failures=$((failures + 1))
  fi
}

planted evb_merge merge_floor_ignored \
  '  return before(link[q].floor, t);' \
  '  return false;' \
  'a pulse from a caught-up port is dropped as late'

planted evb_merge merge_config_head_leaves \
  '  if timedHead(q) then
    if headKind(q) = PULSE' \
  '  if !empty(q) & headKind(q) = CONFIG then
    return false;
  end;
  if timedHead(q) then
    if headKind(q) = PULSE' \
  'a pulse from a caught-up port is dropped as late'

planted evb_merge merge_config_waits_for_enable \
  '    !link[0].resetting & !empty(0) & headKind(0) = CONFIG' \
  '    link[0].enabled & !link[0].resetting & !empty(0) & headKind(0) = CONFIG' \
  'liveness property "queues can always drain" violated'

planted evb_merge merge_flush_counts_markers \
  '    if headKind(p) != MARKER then
      account(p);
    end;
    pop(p);' \
  '    account(p);
    pop(p);' \
  'every pulse and configuration record is sent or counted once'

planted evb_window window_copy_not_vetoed \
  '            copy.vetoed := true;' \
  '            copy.vetoed := copy.vetoed;' \
  'framer copy misses a veto'

if [ "$failures" -ne 0 ]; then
  echo "models: $failures failure(s)"
  exit 1
fi
echo "models: all checks passed"
