#!/usr/bin/env bash
# Usage: SIMULATE_COMMAND="..." ERROR_PATTERN="..." reset_bench.sh BUILD_DIR CASE_DIR "RUNS" FILE...
# SIMULATE_COMMAND runs BUILD_DIR/files.f with reset_bench as its top and takes plusargs.
# ERROR_PATTERN matches the simulator's lines for a failed assertion or $error.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build=$1
cases=$2
runs=$3
shift 3
threads=${THREADS:-4}

if [ -z "${SIMULATE_COMMAND:-}" ]; then
  echo "FAIL reset_bench: no simulator command"
  exit 1
fi
if [ -z "${ERROR_PATTERN:-}" ]; then
  echo "FAIL reset_bench: no pattern for the simulator's error lines"
  exit 1
fi
if [ -z "$runs" ]; then
  echo "FAIL reset_bench: no runs"
  exit 1
fi
rm -rf "$build"
mkdir -p "$build"
for file in "$@" "$cases"/gaps.adc.hex "$cases"/gaps.stream.hex "$cases"/gaps.meta.hex; do
  test -f "$file" || { echo "FAIL reset_bench: missing input $file"; exit 1; }
done
printf '%s\n' "$@" "$root/tests/rdc/receiver_checker.sv" "$root/tests/rdc/reset_bench.sv" > "$build/files.f"

# RUNS
# Each run goes on one thread, and up to THREADS runs go side by side. A run takes seconds, so one
# that is still going after two minutes has hung and is stopped.
start=$(date +%s)
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  (
    /usr/bin/time -f '%e s' -o "$build/$run.time" timeout 120 $SIMULATE_COMMAND +run="$run" +cases="$cases" \
      > "$build/$run.log" 2>&1
    echo $? > "$build/$run.status"
  ) &
done
wait

# VERDICT
# A run passes only with its closing PASS line and exit status 0. A failed assertion in the design
# or in the receiver checker gives a non-zero exit and its message.
failed=0
for run in $runs; do
  log=$build/$run.log
  status=$(cat "$build/$run.status" 2>/dev/null || echo none)
  grep -E "^((reset|stop|write|finish|FIGURE|PASS|FAIL) $run[ :]|SOURCE |(PASS|FAIL) run $run\$)" "$log"
  errors=$(grep -cE "$ERROR_PATTERN" "$log")
  if [ "$status" != 0 ]; then
    grep -m 8 -E "$ERROR_PATTERN" "$log"
    echo "FAIL run $run: exit $status, $errors assertion errors"
    failed=1
  elif [ "$errors" -ne 0 ]; then
    grep -m 8 -E "$ERROR_PATTERN" "$log"
    echo "FAIL run $run: $errors assertion errors"
    failed=1
  elif ! grep -q "^PASS run $run\$" "$log"; then
    grep -q "^FAIL run $run\$" "$log" || echo "FAIL run $run: no verdict"
    failed=1
  fi
  echo "$run: $(tail -1 "$build/$run.time" 2>/dev/null), log $log"
done
echo "reset_bench: $(($(date +%s) - start)) s for the runs on $threads threads"

if [ "$failed" -eq 0 ]; then
  echo "PASS reset_bench"
else
  echo "FAIL reset_bench"
  exit 1
fi
