{
  "top": "pungwe_nne",
  "files": [
    "rtl/common/pungwe_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/tile/search_tile_pkg.sv",
    "rtl/tile/split_node_ram.sv",
    "rtl/tile/leaf_ram.sv",
    "rtl/tile/stack_ram.sv",
    "rtl/tile/squarer.sv",
    "rtl/tile/search_context.sv",
    "rtl/tile/context_rotation.sv",
    "rtl/tile/query_queue.sv",
    "rtl/tile/split_node_unit.sv",
    "rtl/tile/stack_unit.sv",
    "rtl/tile/distance_lane.sv",
    "rtl/tile/minimum_tree.sv",
    "rtl/tile/leaf_unit.sv",
    "rtl/tile/plane_scorer.sv",
    "rtl/tile/result_sender.sv",
    "rtl/tile/fill_writer.sv",
    "rtl/tile/search_tile.sv",
    "rtl/transform/pose_ram.sv",
    "rtl/transform/transform_multiplier.sv",
    "rtl/transform/transform_carry_save_tree.sv",
    "rtl/transform/transform_datapath.sv",
    "rtl/transform/transform_fill_writer.sv",
    "rtl/transform/transform_point_buffer.sv",
    "rtl/transform/transform_query_sender.sv",
    "rtl/transform/pose_transform.sv",
    "rtl/top/reset_synchronizer.sv",
    "rtl/top/link_buffer.sv",
    "rtl/top/likelihood_ram.sv",
    "rtl/top/likelihood_table.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/control_registers.sv",
    "rtl/top/fill_fifo.sv",
    "rtl/top/fill_distributor.sv",
    "rtl/top/query_router.sv",
    "rtl/top/result_merge.sv",
    "rtl/top/segment_tracker.sv",
    "rtl/top/score_output.sv",
    "rtl/top/pungwe_nne.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pungwe_nne_tb",
    "files": [
      "tb/pungwe_nne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_quadrant +seed=2",
      "+test=search +seed=3",
      "+test=segments +seed=4",
      "+test=fill_search +seed=5",
      "+test=fill_reset +seed=6",
      "+test=fill_reset +seed=10",
      "+test=register_reset +seed=7",
      "+test=register_reset +seed=11",
      "+test=traffic_reset +seed=8",
      "+test=traffic_reset +seed=9",
      "+test=traffic_reset +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pungwe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "search_tile",
    "pose_transform"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pungwe_nne.mk",
    "sdc": [
      "constraints/port_drivers.sdc",
      "constraints/pungwe_nne_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}