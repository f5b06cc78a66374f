{
  "top": "zonda_bsy",
  "files": [
    "rtl/zbsy_pkg.sv",
    "rtl/zbsy_buffer.sv",
    "rtl/zbsy_clock_gate.sv",
    "rtl/zbsy_config.sv",
    "rtl/zbsy_cordic_atan.sv",
    "rtl/zbsy_correlator.sv",
    "rtl/zbsy_delta_div.sv",
    "rtl/zbsy_derotator.sv",
    "rtl/zbsy_drain.sv",
    "rtl/zbsy_estimator.sv",
    "rtl/zbsy_farrow.sv",
    "rtl/zbsy_front.sv",
    "rtl/zbsy_ingest.sv",
    "rtl/zbsy_output.sv",
    "rtl/zbsy_peak_search.sv",
    "rtl/zbsy_phase_acc.sv",
    "rtl/zbsy_read_seq.sv",
    "rtl/zbsy_recip.sv",
    "rtl/zbsy_reset_sync.sv",
    "rtl/zbsy_revision.sv",
    "rtl/zbsy_ring.sv",
    "rtl/zbsy_seq_mult.sv",
    "rtl/zbsy_sine_rom.sv",
    "rtl/zbsy_sync2.sv",
    "rtl/zbsy_thru.sv",
    "rtl/zbsy_timing_acc.sv",
    "rtl/zbsy_window.sv",
    "rtl/zonda_bsy.sv"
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
      "tb/zbsy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=short_slots",
      "+case=overrun",
      "+case=clk_reset",
      "+case=ring_reset",
      "+case=commits",
      "+case=edges",
      "+case=rate_offsets",
      "+case=window",
      "+case=corners",
      "+case=carrier_range",
      "+case=saturate_drop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/zbsy_model.py",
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
