{
  "top": "zonda_bsy",
  "files": [
    "build/eco/src/rtl/zbsy_pkg.sv",
    "build/eco/src/rtl/zbsy_buffer.sv",
    "build/eco/src/rtl/zbsy_clock_gate.sv",
    "build/eco/src/rtl/zbsy_config.sv",
    "build/eco/src/rtl/zbsy_cordic_atan.sv",
    "build/eco/src/rtl/zbsy_correlator.sv",
    "build/eco/src/rtl/zbsy_delta_div.sv",
    "build/eco/src/rtl/zbsy_derotator.sv",
    "build/eco/src/rtl/zbsy_drain.sv",
    "build/eco/src/rtl/zbsy_estimator.sv",
    "build/eco/src/rtl/zbsy_farrow.sv",
    "build/eco/src/rtl/zbsy_front.sv",
    "build/eco/src/rtl/zbsy_ingest.sv",
    "build/eco/src/rtl/zbsy_output.sv",
    "build/eco/src/rtl/zbsy_peak_search.sv",
    "build/eco/src/rtl/zbsy_phase_acc.sv",
    "build/eco/src/rtl/zbsy_read_seq.sv",
    "build/eco/src/rtl/zbsy_recip.sv",
    "build/eco/src/rtl/zbsy_reset_sync.sv",
    "build/eco/src/rtl/zbsy_revision.sv",
    "build/eco/src/rtl/zbsy_ring.sv",
    "build/eco/src/rtl/zbsy_seq_mult.sv",
    "build/eco/src/rtl/zbsy_sine_rom.sv",
    "build/eco/src/rtl/zbsy_sync2.sv",
    "build/eco/src/rtl/zbsy_thru.sv",
    "build/eco/src/rtl/zbsy_timing_acc.sv",
    "build/eco/src/rtl/zbsy_window.sv",
    "build/eco/src/rtl/zonda_bsy.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zbsy_tb",
    "files": [
      "build/eco/src/tb/zbsy_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload +cases=build/eco/src/tests/cases",
      "+case=short_slots +cases=build/eco/src/tests/cases",
      "+case=overrun +cases=build/eco/src/tests/cases",
      "+case=clk_reset +cases=build/eco/src/tests/cases",
      "+case=ring_reset +cases=build/eco/src/tests/cases",
      "+case=commits +cases=build/eco/src/tests/cases",
      "+case=edges +cases=build/eco/src/tests/cases",
      "+case=rate_offsets +cases=build/eco/src/tests/cases",
      "+case=window +cases=build/eco/src/tests/cases",
      "+case=corners +cases=build/eco/src/tests/cases",
      "+case=carrier_range +cases=build/eco/src/tests/cases",
      "+case=saturate_drop +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/zbsy_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zonda_bsy_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
