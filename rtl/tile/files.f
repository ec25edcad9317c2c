rtl/common/pungwe_pkg.sv
rtl/tile/search_tile_pkg.sv
rtl/common/clock_gate.sv
rtl/tile/split_node_ram.sv
rtl/tile/leaf_ram.sv
rtl/tile/stack_ram.sv
rtl/tile/squarer.sv
rtl/tile/search_context.sv
rtl/tile/context_rotation.sv
rtl/tile/query_queue.sv
rtl/tile/split_node_unit.sv
rtl/tile/stack_unit.sv
rtl/tile/distance_lane.sv
rtl/tile/minimum_tree.sv
rtl/tile/leaf_unit.sv
rtl/tile/plane_scorer.sv
rtl/tile/result_sender.sv
rtl/tile/fill_writer.sv
rtl/tile/search_tile.sv
