#!/bin/sh
set -e

build=${BUILD:-build/ring}
rtl="rtl/rdc_sync.sv rtl/rdc_reset_sync.sv rtl/rdc_handshake.sv rtl/rdc_ring_node.sv rtl/rdc_registers.sv"
flags="-j 4 --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-PINCONNECTEMPTY -Wno-ZERODLY"
mkdir -p "$build"

python3 -m unittest tests/unit/ring_model_test.py

verilator $flags --top-module ring_tb -Mdir "$build/directed" -o ring_tb $rtl tests/unit/ring_tb.sv > "$build/directed.log" 2>&1 || { cat "$build/directed.log"; exit 1; }
"$build/directed/ring_tb"

verilator $flags --top-module ring_stream_tb -Mdir "$build/stream_obj" -o ring_stream_tb $rtl tests/unit/ring_stream_tb.sv > "$build/stream.log" 2>&1 || { cat "$build/stream.log"; exit 1; }
for seed in 1 2 3; do
  python3 tests/unit/ring_stream.py "$build/stream_$seed" "$seed"
  "$build/stream_obj/ring_stream_tb" "+stream=$build/stream_$seed"
done
