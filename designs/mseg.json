{
  "top": "mseg",
  "files": [
    "rtl/mseg_clock_gate.v",
    "rtl/mseg_collector.v",
    "rtl/mseg_divider.v",
    "rtl/mseg_isqrt.v",
    "rtl/mseg_multiply_accumulate.v",
    "rtl/mseg_pipe.v",
    "rtl/mseg_point_store.v",
    "rtl/mseg_refit.v",
    "rtl/mseg_reset_sync.v",
    "rtl/mseg_sampler.v",
    "rtl/mseg_secded_decoder.v",
    "rtl/mseg_secded_encoder.v",
    "rtl/mseg_sequencer.v",
    "rtl/mseg_sram_2048x39.v",
    "rtl/mseg_sram_256x32.v",
    "rtl/mseg_stream_in.v",
    "rtl/mseg_stream_out.v",
    "rtl/mseg_svd.v",
    "rtl/mseg_svd_divider.v",
    "rtl/mseg_svd_sqrt.v",
    "rtl/mseg_tile.v",
    "rtl/mseg_triad_normalizer.v",
    "rtl/mseg_triad_solver.v",
    "rtl/mseg.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mseg_tb",
    "files": [
      "tb/mseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=small_objects",
      "+test=unsampleable +case=unsampleable,draws,collinear",
      "+test=label_stall",
      "+test=inject +case=inject,single_errors",
      "+test=reset_traffic +case=reset_traffic,tags",
      "+test=reset_alone",
      "+test=packets +case=packets,error_flags",
      "+test=settings",
      "+test=thresholds",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mseg_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "mseg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mseg/func.sdc",
      "constraints/mseg/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
