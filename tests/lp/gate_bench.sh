#!/usr/bin/env bash
# Usage: SIMULATE_COMMAND="..." gate_bench.sh BUILD_DIR CASE_DIR "RUNS" FILE...
# SIMULATE_COMMAND runs BUILD_DIR/files.f with gate_bench as its top and takes plusargs.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build=$1
cases=$2
runs=$3
shift 3
threads=${THREADS:-4}
plusargs=${PLUSARGS:-}

if [ -z "${SIMULATE_COMMAND:-}" ]; then
  echo "FAIL gate_bench: no simulator command"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"
for file in "$@" "$cases"/workload.adc.hex "$cases"/stalls.adc.hex "$cases"/gaps.adc.hex; do
  test -f "$file" || { echo "FAIL gate_bench: missing input $file"; exit 1; }
done
printf '%s\n' "$@" "$root/tests/lp/gate_bench.sv" > "$build/files.f"

# RUNS
# Each run goes on one thread, and up to THREADS runs go side by side. A run takes seconds,
# so one that is still going after five minutes has hung and is stopped.
start=$(date +%s)
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (
    /usr/bin/time -f '%e s' -o "$build/$run.time" timeout 300 $SIMULATE_COMMAND +run="$run" +cases="$cases" $plusargs \
      > "$build/$run.log" 2>&1
    echo $? > "$build/$run.status"
  ) &
done
wait

# VERDICT
# A run passes only with its closing PASS line and exit status 0. A failed design assertion
# gives a non-zero exit and its message.
failed=0
for run in $runs; do
  log=$build/$run.log
  status=$(cat "$build/$run.status" 2>/dev/null || echo none)
  grep -E "^((reset|edges|FIGURE|PASS|FAIL) $run[ :]|(PASS|FAIL) run $run\$)" "$log"
  if [ "$status" != 0 ]; then
    grep -m 4 -A 1 -E '^(ERROR|FATAL)' "$log"
    echo "FAIL run $run: exit $status"
    failed=1
  elif ! grep -q "^PASS run $run\$" "$log"; then
    grep -q "^FAIL run $run\$" "$log" || echo "FAIL run $run: no verdict"
    failed=1
  fi
  echo "$run: $(tail -1 "$build/$run.time" 2>/dev/null), log $log"
done
echo "gate_bench: $(($(date +%s) - start)) s for the runs on $threads threads"

if [ "$failed" -eq 0 ]; then
  echo "PASS gate_bench"
else
  echo "FAIL gate_bench"
  exit 1
fi
