{
  "top": "filter_part",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/pixel_queue.sv",
    "rtl/row_sequencer.sv",
    "rtl/tap_sram.sv",
    "rtl/tap_cache.sv",
    "rtl/phase_table.sv",
    "rtl/range_table.sv",
    "rtl/weight_lane.sv",
    "rtl/row_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/filter_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "sampler_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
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
      "rtl/sampler.sv",
      "tb/sampler_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": null,
    "instance": "dut.u_part0",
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
      "+test=drops"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sampler_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/filter_part/config.mk", "sdc": ["flow/filter_part/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
