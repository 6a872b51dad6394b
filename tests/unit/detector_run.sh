#!/usr/bin/env bash
# Usage: detector_run.sh [BUILD_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/detector}" && cd "${1:-$root/build/detector}" && pwd -P)"
rtl=("$root/rtl/rdc_viterbi.sv" "$root/rtl/rdc_deframer.sv" "$root/rtl/rdc_pilot.sv")
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style)

# MODELS AND STREAMS
python3 "$root/tests/unit/detector_stream.py" "$build/normal" 1
python3 "$root/tests/unit/detector_stream.py" "$build/stress" 2 stress

# RTL AGAINST THE MODELS
verilator "${flags[@]}" --top-module detector_compare_tb -Mdir "$build/obj_compare" \
  "$root/tests/unit/detector_compare_tb.sv" "${rtl[@]}" -o compare_sim > "$build/compare_build.log"
"$build/obj_compare/compare_sim" +folder="$build/normal"
"$build/obj_compare/compare_sim" +folder="$build/stress"

# PILOT LATENCY AND ONE-CYCLE EVENTS
verilator "${flags[@]}" --top-module pilot_latency_tb -Mdir "$build/obj_latency" \
  "$root/tests/unit/pilot_latency_tb.sv" "${rtl[@]}" -o latency_sim > "$build/latency_build.log"
"$build/obj_latency/latency_sim"
