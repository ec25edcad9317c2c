// Operation units with the changed context field differing between operations
module context_write_units_check
  import search_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    issue_descend,
  input  logic                    issue_leaf,
  input  logic                    issue_pop,
  input  logic [7:0]              issue_node,
  input  logic                    issue_phase,
  input  logic                    fill_split_write,
  input  logic [6:0]              fill_split_address,
  input  logic [63:0]             fill_word_data,
  input  logic [1:0]              fill_stack_write,
  input  logic [5:0]              fill_stack_address,
  input  logic                    fill_leaf_a_write,
  input  logic                    fill_leaf_b_write,
  input  logic [7:0]              fill_leaf_address,
  input  logic [127:0]            fill_leaf_data,
  input  logic [63:0]             split_read_data,
  input  logic [127:0]            leaf_a_read_data,
  input  logic [127:0]            leaf_b_read_data,
  input  logic [27:0]             stack_read_data_0,
  input  logic [27:0]             stack_read_data_1,
  input  logic [47:0]             stage1_query,
  input  logic [CONTEXT_BITS-1:0] stage3_context,
  input  logic [10:0]             stage3_min_a,
  input  logic [8:0]              stage3_cache_node,
  input  logic [10:0]             stage3_cache_a,
  input  logic [3:0]              stage3_depth,
  input  logic [21:0]             stage5_min_square,
  input  logic [8:0]              stage6_cache_node,
  input  logic [3:0]              stage6_depth,
  input  logic [1:0]              stage6_leaves,
  input  logic [33:0]             stage3_best,
  input  logic [33:0]             stage4_best,
  input  logic [33:0]             stage5_best,
  input  logic [33:0]             stage6_best,
  input  logic                    stage6_min_below_best,
  input  logic                    stage3_cache_valid,
  input  logic                    stage6_cache_valid,
  input  logic [33:0]             free_stage3_best,
  input  logic [33:0]             free_stage4_best,
  input  logic [33:0]             free_stage5_best,
  input  logic [33:0]             free_stage6_best,
  input  logic                    free_stage6_min_below_best,
  input  logic                    free_stage3_cache_valid,
  input  logic                    free_stage6_cache_valid
);

  logic [7:1]      issued = '0;
  logic [27:0]     stack_read_data [2];

  // changed field as the mutant's rotation gives it
  logic [33:0]     mutant_stage3_best;
  logic [33:0]     mutant_stage4_best;
  logic [33:0]     mutant_stage5_best;
  logic [33:0]     mutant_stage6_best;
  logic            mutant_stage6_min_below_best;
  logic            mutant_stage3_cache_valid;
  logic            mutant_stage6_cache_valid;

  assign stack_read_data[0] = stack_read_data_0;
  assign stack_read_data[1] = stack_read_data_1;

  // record the operations issued in the last seven cycles
  always @(posedge clk) begin
    if (!rst_n)
      issued <= '0;
    else
      issued <= {issued[6:1], issue_descend || issue_leaf || issue_pop};
  end

  // The rotation proof shows that the changed field matches wherever an
  // operation carries it. The second task lets it differ at any time.
`ifdef CHANGED_CACHE_VALID
  assign mutant_stage3_best = stage3_best;
  assign mutant_stage4_best = stage4_best;
  assign mutant_stage5_best = stage5_best;
  assign mutant_stage6_best = stage6_best;
  assign mutant_stage6_min_below_best = stage6_min_below_best;
  assign mutant_stage3_cache_valid = free_stage3_cache_valid;
  assign mutant_stage6_cache_valid = free_stage6_cache_valid;

`ifndef FIELD_FREE
  always @* begin
    if (issued[3])
      assume (mutant_stage3_cache_valid == stage3_cache_valid);
    if (issued[6])
      assume (mutant_stage6_cache_valid == stage6_cache_valid);
  end
`endif
`else
  assign mutant_stage3_best = free_stage3_best;
  assign mutant_stage4_best = free_stage4_best;
  assign mutant_stage5_best = free_stage5_best;
  assign mutant_stage6_best = free_stage6_best;
  assign mutant_stage6_min_below_best = free_stage6_min_below_best;
  assign mutant_stage3_cache_valid = stage3_cache_valid;
  assign mutant_stage6_cache_valid = stage6_cache_valid;

`ifndef FIELD_FREE
  always @* begin
    if (issued[3])
      assume (mutant_stage3_best == stage3_best);
    if (issued[4])
      assume (mutant_stage4_best == stage4_best);
    if (issued[5])
      assume (mutant_stage5_best == stage5_best);
    if (issued[6]) begin
      assume (mutant_stage6_best == stage6_best);
      assume (mutant_stage6_min_below_best == stage6_min_below_best);
    end
  end
`endif
`endif

  // units as wired in the tile, once with each field
  context_write_units u_original (
    .clk                   (clk),
    .core_rst_n            (rst_n),
    .scan_enable           (1'b0),
    .issue_descend         (issue_descend),
    .issue_leaf            (issue_leaf),
    .issue_pop             (issue_pop),
    .issue_node            (issue_node),
    .issue_phase           (issue_phase),
    .fill_split_write      (fill_split_write),
    .fill_split_address    (fill_split_address),
    .fill_word_data        (fill_word_data),
    .fill_stack_write      (fill_stack_write),
    .fill_stack_address    (fill_stack_address),
    .fill_leaf_a_write     (fill_leaf_a_write),
    .fill_leaf_b_write     (fill_leaf_b_write),
    .fill_leaf_address     (fill_leaf_address),
    .fill_leaf_data        (fill_leaf_data),
    .split_read_data       (split_read_data),
    .leaf_a_read_data      (leaf_a_read_data),
    .leaf_b_read_data      (leaf_b_read_data),
    .stack_read_data       (stack_read_data),
    .stage1_query          (stage1_query),
    .stage3_context        (stage3_context),
    .stage3_best           (stage3_best),
    .stage3_min_a          (stage3_min_a),
    .stage3_cache_valid    (stage3_cache_valid),
    .stage3_cache_node     (stage3_cache_node),
    .stage3_cache_a        (stage3_cache_a),
    .stage3_depth          (stage3_depth),
    .stage4_best           (stage4_best),
    .stage5_best           (stage5_best),
    .stage5_min_square     (stage5_min_square),
    .stage6_best           (stage6_best),
    .stage6_cache_valid    (stage6_cache_valid),
    .stage6_cache_node     (stage6_cache_node),
    .stage6_depth          (stage6_depth),
    .stage6_leaves         (stage6_leaves),
    .stage6_min_below_best (stage6_min_below_best)
  );

  context_write_units u_mutant (
    .clk                   (clk),
    .core_rst_n            (rst_n),
    .scan_enable           (1'b0),
    .issue_descend         (issue_descend),
    .issue_leaf            (issue_leaf),
    .issue_pop             (issue_pop),
    .issue_node            (issue_node),
    .issue_phase           (issue_phase),
    .fill_split_write      (fill_split_write),
    .fill_split_address    (fill_split_address),
    .fill_word_data        (fill_word_data),
    .fill_stack_write      (fill_stack_write),
    .fill_stack_address    (fill_stack_address),
    .fill_leaf_a_write     (fill_leaf_a_write),
    .fill_leaf_b_write     (fill_leaf_b_write),
    .fill_leaf_address     (fill_leaf_address),
    .fill_leaf_data        (fill_leaf_data),
    .split_read_data       (split_read_data),
    .leaf_a_read_data      (leaf_a_read_data),
    .leaf_b_read_data      (leaf_b_read_data),
    .stack_read_data       (stack_read_data),
    .stage1_query          (stage1_query),
    .stage3_context        (stage3_context),
    .stage3_best           (mutant_stage3_best),
    .stage3_min_a          (stage3_min_a),
    .stage3_cache_valid    (mutant_stage3_cache_valid),
    .stage3_cache_node     (stage3_cache_node),
    .stage3_cache_a        (stage3_cache_a),
    .stage3_depth          (stage3_depth),
    .stage4_best           (mutant_stage4_best),
    .stage5_best           (mutant_stage5_best),
    .stage5_min_square     (stage5_min_square),
    .stage6_best           (mutant_stage6_best),
    .stage6_cache_valid    (mutant_stage6_cache_valid),
    .stage6_cache_node     (stage6_cache_node),
    .stage6_depth          (stage6_depth),
    .stage6_leaves         (stage6_leaves),
    .stage6_min_below_best (mutant_stage6_min_below_best)
  );

  // Compare two updates as a context takes them, under valid and each field
  // under its own write flag.
`define UPDATES_MATCH(a, b) \
    assert (a.valid == b.valid); \
    if (a.valid) begin \
      assert (a.done == b.done); \
      assert (a.pop == b.pop); \
      assert (a.phase == b.phase); \
      assert (a.node_write == b.node_write); \
      assert (a.best_write == b.best_write); \
      assert (a.leaves_write == b.leaves_write); \
      assert (a.depth_write == b.depth_write); \
      assert (a.cache_write == b.cache_write); \
      assert (a.min_a_write == b.min_a_write); \
      if (a.node_write) \
        assert (a.node == b.node); \
      if (a.best_write) begin \
        assert (a.best == b.best); \
        assert (a.plane == b.plane); \
      end \
      if (a.leaves_write) \
        assert (a.leaves == b.leaves); \
      if (a.depth_write) \
        assert (a.depth == b.depth); \
      if (a.cache_write) begin \
        assert (a.cache_valid == b.cache_valid); \
        assert (a.cache_node == b.cache_node); \
        assert (a.cache_a == b.cache_a); \
      end \
      if (a.min_a_write) \
        assert (a.min_a == b.min_a); \
    end

  // The results match as the rotation proof assumes them, and a result
  // comes only six cycles after its operation.
  always @* begin
    `UPDATES_MATCH(u_original.descend_update, u_mutant.descend_update)
    `UPDATES_MATCH(u_original.leaf_update, u_mutant.leaf_update)
    `UPDATES_MATCH(u_original.pop_update, u_mutant.pop_update)
    if (u_original.descend_update.valid || u_original.leaf_update.valid || u_original.pop_update.valid)
      assert (issued[6]);
  end

  // Every RAM pin matches, so both copies keep the same words.
  always @* begin
    assert (u_mutant.split_enable == u_original.split_enable);
    assert (u_mutant.split_write == u_original.split_write);
    assert (u_mutant.split_address == u_original.split_address);
    assert (u_mutant.split_write_data == u_original.split_write_data);
    assert (u_mutant.leaf_a_enable == u_original.leaf_a_enable);
    assert (u_mutant.leaf_a_write == u_original.leaf_a_write);
    assert (u_mutant.leaf_a_address == u_original.leaf_a_address);
    assert (u_mutant.leaf_a_write_data == u_original.leaf_a_write_data);
    assert (u_mutant.leaf_b_enable == u_original.leaf_b_enable);
    assert (u_mutant.leaf_b_write == u_original.leaf_b_write);
    assert (u_mutant.leaf_b_address == u_original.leaf_b_address);
    assert (u_mutant.leaf_b_write_data == u_original.leaf_b_write_data);
    assert (u_mutant.stack_enable == u_original.stack_enable);
    assert (u_mutant.stack_write == u_original.stack_write);
    assert (u_mutant.stack_address[0] == u_original.stack_address[0]);
    assert (u_mutant.stack_address[1] == u_original.stack_address[1]);
    assert (u_mutant.stack_write_data[0] == u_original.stack_write_data[0]);
    assert (u_mutant.stack_write_data[1] == u_original.stack_write_data[1]);
  end

endmodule
