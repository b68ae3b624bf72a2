{
  "top": "mse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/avg_ram.sv",
    "rtl/hist_bank.sv",
    "rtl/csi_rx.sv",
    "rtl/mse_control.sv",
    "rtl/conj_lane.sv",
    "rtl/background.sv",
    "rtl/front_end.sv",
    "rtl/history_packer.sv",
    "rtl/history.sv",
    "rtl/hop_scheduler.sv",
    "rtl/window_multiplier.sv",
    "rtl/twiddle_multiplier.sv",
    "rtl/octant_multiplier.sv",
    "rtl/transform_stage.sv",
    "rtl/spectrum_staging.sv",
    "rtl/doppler_lane.sv",
    "rtl/spectrum_fifo.sv",
    "rtl/spectrum_reader.sv",
    "rtl/spectrum_tx.sv",
    "rtl/mse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mse_tb",
    "files": [
      "model/mse_model.sv",
      "tb/mse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=group_size",
      "+test=packets",
      "+test=exponents",
      "+test=config",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=stall +then=short_ends",
      "+test=status_beats"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mse_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}