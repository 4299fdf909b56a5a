{
  "top": "mseg",
  "files": [
    "build/eco2/rtl/mseg_clock_gate.v",
    "build/eco2/rtl/mseg_collector.v",
    "build/eco2/rtl/mseg_divider.v",
    "build/eco2/rtl/mseg_isqrt.v",
    "build/eco2/rtl/mseg_multiply_accumulate.v",
    "build/eco2/rtl/mseg_pipe.v",
    "build/eco2/rtl/mseg_point_store.v",
    "build/eco2/rtl/mseg_refit.v",
    "build/eco2/rtl/mseg_reset_sync.v",
    "build/eco2/rtl/mseg_sampler.v",
    "build/eco2/rtl/mseg_secded_decoder.v",
    "build/eco2/rtl/mseg_secded_encoder.v",
    "build/eco2/rtl/mseg_sequencer.v",
    "build/eco2/rtl/mseg_sram_2048x39.v",
    "build/eco2/rtl/mseg_sram_256x32.v",
    "build/eco2/rtl/mseg_stream_in.v",
    "build/eco2/rtl/mseg_stream_out.v",
    "build/eco2/rtl/mseg_svd.v",
    "build/eco2/rtl/mseg_svd_divider.v",
    "build/eco2/rtl/mseg_svd_sqrt.v",
    "build/eco2/rtl/mseg_tile.v",
    "build/eco2/rtl/mseg_triad_normalizer.v",
    "build/eco2/rtl/mseg_triad_solver.v",
    "build/eco2/rtl/mseg.v"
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
      "build/eco2/tb/mseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_dir=build/eco2/tests/cases",
      "+test=back_to_back +case_dir=build/eco2/tests/cases",
      "+test=small_objects +case_dir=build/eco2/tests/cases",
      "+test=unsampleable +case_dir=build/eco2/tests/cases",
      "+test=label_stall +case_dir=build/eco2/tests/cases",
      "+test=inject +case=inject,single_errors +case_dir=build/eco2/tests/cases",
      "+test=reset_traffic +case=reset_traffic,tags +case_dir=build/eco2/tests/cases",
      "+test=reset_alone +case_dir=build/eco2/tests/cases",
      "+test=packets +case=packets,error_flags +case_dir=build/eco2/tests/cases",
      "+test=settings +case_dir=build/eco2/tests/cases",
      "+test=thresholds +case_dir=build/eco2/tests/cases",
      "+test=saturation +case_dir=build/eco2/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/model/mseg_model.py",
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
