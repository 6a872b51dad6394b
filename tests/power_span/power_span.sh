#!/usr/bin/env bash
# Usage: SIMULATE_COMMAND="..." POWER_COMMAND="..." power_span.sh OUT_DIR LAYOUT_DIR READ_GATE CASE_DIR FILE...
# SIMULATE_COMMAND runs OUT_DIR/files.f with power_span_tb as its top and takes plusargs;
# POWER_COMMAND runs an OpenROAD script.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out=$1
layout=$2
read_gate=$3
cases=$4
shift 4
name=$(basename "$out")
skip=${SPAN_SKIP:-200}
cycles=${SPAN_CYCLES:-10000}

fail() {
  echo "FAIL power span $name: $*"
  exit 1
}

test -n "${SIMULATE_COMMAND:-}" || fail "no simulator command"
test -n "${POWER_COMMAND:-}" || fail "no OpenROAD command"
for file in "$@" "$layout"/final.v "$layout"/final.def "$layout"/spef/tt_025C_1v80.spef "$cases"/gaps.adc.hex; do
  test -f "$file" || fail "missing input $file"
done
rm -rf "$out"
mkdir -p "$out"

# NETLIST COPY
python3 "$root/tests/power_span/layout_netlist.py" "$layout/final.v" "$out/layout.v" "$out/read_gates.sv" \
  || fail "no simulation copy of $layout/final.v"
printf '%s\n' "$@" "$out/layout.v" "$out/read_gates.sv" "$root/tests/lp/gate_bench.sv" \
  "$root/tests/power_span/power_span_tb.sv" > "$out/files.f"

# SIMULATION
# The run stops at the end of the span. One still going after 30 minutes has hung.
start=$(date +%s)
timeout 1800 $SIMULATE_COMMAND +run=read_disabled +cases="$cases" +span_skip="$skip" +span_cycles="$cycles" \
  +read_gate="$read_gate" +dump="$out/span.vcd" > "$out/simulation.log" 2>&1
status=$?
grep -E '^(span|read gate|MISMATCH|PASS|FAIL)' "$out/simulation.log"
echo "$name: simulation $(($(date +%s) - start)) s, log $out/simulation.log"
if [ "$status" -ne 0 ] || ! grep -q '^PASS power span$' "$out/simulation.log"; then
  grep -m 4 -A 1 -E '^(ERROR|FATAL)|error:' "$out/simulation.log"
  fail "simulation (exit $status)"
fi

# POWER
start=$(date +%s)
env POWER_SPAN_NAME="$name" POWER_SPAN_LAYOUT="$layout" POWER_SPAN_ACTIVITY="$out/span.vcd" \
  POWER_SPAN_SCOPE=power_span_tb/layout POWER_SPAN_FIGURES="$out/figures.tsv" \
  $POWER_COMMAND "$root/scripts/power_span.tcl" > "$out/power.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)|^(Sequential|Combinational|Clock|Macro|Total) ' "$out/power.log"
echo "$name: power $(($(date +%s) - start)) s, log $out/power.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS power span $name\$" "$out/power.log"; then
  tail -5 "$out/power.log"
  fail "power (exit $status)"
fi
echo "PASS power span $name"
