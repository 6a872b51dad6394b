#!/usr/bin/env bash
# Usage: frontend_run.sh [BUILD_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
build="$(mkdir -p "${1:-$root/build/frontend}" && cd "${1:-$root/build/frontend}" && pwd -P)"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
flags=(--binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4)
front=("$root/rtl/rdc_window.sv" "$root/rtl/rdc_gain.sv" "$root/rtl/rdc_equalizer.sv" "$root/rtl/rdc_lms.sv"
       "$root/rtl/rdc_interpolator.sv" "$root/rtl/rdc_timing_loop.sv")

# RTL AGAINST THE MODEL
for taps in 16 8; do
  verilator "${flags[@]}" -DFUNCTIONAL -DUNIT_DELAY= -GTAPS=$taps --top-module frontend_compare_tb \
    -Mdir "$build/obj_compare_$taps" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/rtl/rdc_clock_gate.sv" "${front[@]}" "$root/tests/unit/frontend_compare_tb.sv" > "$build/compare_$taps.log" 2>&1
done
python3 "$root/tests/unit/frontend_stream.py" "$build/fast" 2 10000 16
"$build/obj_compare_16/Vfrontend_compare_tb" +folder="$build/fast"
python3 "$root/tests/unit/frontend_stream.py" "$build/slow" 3 -10000 16
"$build/obj_compare_16/Vfrontend_compare_tb" +folder="$build/slow"
python3 "$root/tests/unit/frontend_stream.py" "$build/short" 4 0 8
"$build/obj_compare_8/Vfrontend_compare_tb" +folder="$build/short"

# PHASE CHECK AFTER RESET
# Windows that open at once in alternating data, at nominal speed and 1% off.
for entry in "1 0.3 0" "3 0.1 10000" "4 0.5 -10000"; do
  set -- $entry
  python3 "$root/tests/unit/frontend_alternate.py" "$build/alternate_$1" "$1" "$2" "$3"
  "$build/obj_compare_16/Vfrontend_compare_tb" +folder="$build/alternate_$1"
done

# LOOP LATENCY
verilator "${flags[@]}" --top-module loop_latency_tb -Mdir "$build/obj_latency" \
  "$root/rtl/rdc_interpolator.sv" "$root/rtl/rdc_timing_loop.sv" "$root/tests/unit/loop_latency_tb.sv" > "$build/latency.log" 2>&1
"$build/obj_latency/Vloop_latency_tb"

# LATENCY CHECK ON A LONGER LOOP
# Two extra stages must break the 12-cycle budget, or the measurement is blind.
verilator "${flags[@]}" -GEXTRA_STAGES=2 --top-module loop_latency_tb -Mdir "$build/obj_latency_long" \
  "$root/rtl/rdc_interpolator.sv" "$root/rtl/rdc_timing_loop.sv" "$root/tests/unit/loop_latency_tb.sv" > "$build/latency_long.log" 2>&1
if "$build/obj_latency_long/Vloop_latency_tb" > "$build/latency_long.run" 2>&1; then
  echo "FAIL loop latency check passed a loop two stages longer"
  exit 1
fi
echo "PASS loop latency check fails on a loop two stages longer"
