{
  "top": "sampler",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/pixel_queue.sv",
    "rtl/row_sequencer.sv",
    "rtl/tap_sram.sv",
    "rtl/tap_cache.sv",
    "rtl/phase_table.sv",
    "rtl/range_table.sv",
    "rtl/weight_lane.sv",
    "rtl/row_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/filter_part.sv",
    "rtl/request_port.sv",
    "rtl/axis_scale.sv",
    "rtl/coord_pipe.sv",
    "rtl/issue_unit.sv",
    "rtl/fill_fifo.sv",
    "rtl/fill_control.sv",
    "rtl/guide_sram.sv",
    "rtl/guide_cache.sv",
    "rtl/spine_stage.sv",
    "rtl/result_unit.sv",
    "rtl/sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_fill", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fill_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sampler_tb",
    "files": ["tb/sampler_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=config",
      "+test=backpressure",
      "+test=borders",
      "+test=nonquad",
      "+test=invalidate",
      "+test=reset_core +random_start +verilator+rand+reset+2",
      "+test=reset_fill +random_start +verilator+rand+reset+2",
      "+test=reset_both +random_start +verilator+rand+reset+2",
      "+test=drops",
      "+test=lag"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sampler_model.py",
  "macros": ["filter_part", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/sampler/config.mk", "sdc": ["flow/sampler/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
