{
  "top": "trk",
  "files": [
    "build/eco/src/rtl/trk.sv",
    "build/eco/src/rtl/trk_accumulator.sv",
    "build/eco/src/rtl/trk_clock_gate.sv",
    "build/eco/src/rtl/trk_correlator.sv",
    "build/eco/src/rtl/trk_ingest.sv",
    "build/eco/src/rtl/trk_lane.sv",
    "build/eco/src/rtl/trk_loop_filter.sv",
    "build/eco/src/rtl/trk_passthrough.sv",
    "build/eco/src/rtl/trk_peak.sv",
    "build/eco/src/rtl/trk_ref_banks.sv",
    "build/eco/src/rtl/trk_reg_bridge.sv",
    "build/eco/src/rtl/trk_registers.sv",
    "build/eco/src/rtl/trk_reset_sync.sv",
    "build/eco/src/rtl/trk_sequencer.sv",
    "build/eco/src/rtl/trk_servo_link.sv",
    "build/eco/src/rtl/trk_sram_256x32.sv",
    "build/eco/src/rtl/trk_sram_512x32.sv",
    "build/eco/src/rtl/trk_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "servo_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "servo_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "build/eco/src/model/trk_model_pkg.sv",
      "build/eco/src/tb/trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=paused +seed=2",
      "+test=reset_traffic +seed=3",
      "+test=reset_min +seed=4",
      "+test=reset_access +seed=5",
      "+test=reset_handoff +seed=6",
      "+test=window +seed=7",
      "+test=capture +seed=8",
      "+test=pause +seed=9",
      "+test=limits +seed=10",
      "+test=sums +seed=11",
      "+test=ties +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/trk_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trk/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_aline_cycles",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
