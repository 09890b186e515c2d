{
  "top": "depth_unit",
  "files": [
    "rtl/depth_pkg.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/reset_distributor.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/synchronizer.sv",
    "rtl/slice/depth_slice.sv",
    "rtl/slice/plane_setup.sv",
    "rtl/slice/render_update.sv",
    "rtl/slice/sample_interpolator.sv",
    "rtl/slice/sample_test.sv",
    "rtl/slice/slice_input_queue.sv",
    "rtl/slice/slice_memory.sv",
    "rtl/slice/slice_sequencer.sv",
    "rtl/spill/async_fifo.sv",
    "rtl/spill/axi_master.sv",
    "rtl/spill/fifo_link.sv",
    "rtl/spill/spill_flush.sv",
    "rtl/spill/spill_load.sv",
    "rtl/spill/spill_slots.sv",
    "rtl/spill/spill_translate.sv",
    "rtl/flush_column_select.sv",
    "rtl/quad_distributor.sv",
    "rtl/register_block.sv",
    "rtl/register_port.sv",
    "rtl/result_collector.sv",
    "rtl/spill_engine.sv",
    "rtl/depth_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gclk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "gclk_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fclk_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "depth_unit_tb",
    "files": [
      "tb/depth_tb_pkg.sv",
      "tb/depth_fabric.sv",
      "tb/depth_unit_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=tiles",
      "+test=passes",
      "+test=translation",
      "+test=reset_gclk",
      "+test=reset_fclk",
      "+test=reset_rclk",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=counterexamples",
      "+test=invalidate_decisions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/depth_tb_pkg.sv",
  "macros": [
    "depth_slice",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/unit/config.mk",
    "sdc": [
      "flow/unit/depth_unit.sdc",
      "flow/unit/depth_unit_scan.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
