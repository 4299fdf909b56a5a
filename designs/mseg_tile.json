{
  "top": "mseg_tile",
  "files": [
    "rtl/mseg_clock_gate.v",
    "rtl/mseg_tile.v"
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
    "port": "west_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mseg_tb",
    "files": [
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
      "rtl/mseg_triad_normalizer.v",
      "rtl/mseg_triad_solver.v",
      "rtl/mseg.v",
      "tb/mseg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=small_objects",
      "+test=unsampleable",
      "+test=label_stall",
      "+test=inject",
      "+test=reset_traffic +case=reset_traffic,tags",
      "+test=reset_alone",
      "+test=packets",
      "+test=settings",
      "+test=thresholds",
      "+test=saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mseg_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mseg_tile/func.sdc",
      "constraints/mseg_tile/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
