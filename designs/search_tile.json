{
  "top": "search_tile",
  "files": [
    "rtl/common/pungwe_pkg.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/tile/search_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pungwe_nne_tb",
    "files": [
      "rtl/common/synchronizer.sv",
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
      "rtl/top/pungwe_nne.sv",
      "tb/pungwe_nne_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=search +seed=3",
      "+test=segments +seed=4",
      "+test=fill_search +seed=5",
      "+test=extremes +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pungwe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/search_tile.mk",
    "sdc": [
      "constraints/port_drivers.sdc",
      "constraints/search_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}