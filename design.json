{
  "top": "gansu_rdc",
  "files": [
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_sync.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_window.sv",
    "rtl/rdc_gain.sv",
    "rtl/rdc_equalizer.sv",
    "rtl/rdc_lms.sv",
    "rtl/rdc_interpolator.sv",
    "rtl/rdc_timing_loop.sv",
    "rtl/rdc_viterbi.sv",
    "rtl/rdc_deframer.sv",
    "rtl/rdc_pilot.sv",
    "rtl/rdc_sram.sv",
    "rtl/rdc_buffer_write.sv",
    "rtl/rdc_buffer_read.sv",
    "rtl/rdc_handshake.sv",
    "rtl/rdc_ring_node.sv",
    "rtl/rdc_registers.sv",
    "rtl/gansu_rdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 11.947, "target_ns": 11.947},
    {"port": "clk_sys", "period_ns": 18.518, "target_ns": 18.518},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_sys_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gansu_rdc_tb",
    "files": ["tb/gansu_rdc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fast",
      "+test=slow",
      "+test=dropout",
      "+test=gaps",
      "+test=stalls",
      "+test=fast +case=dip",
      "+test=ring",
      "+test=reset_smp",
      "+test=reset_sys",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gansu_rdc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/gansu_rdc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
