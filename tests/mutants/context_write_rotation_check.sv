// Context rotation against its copy with one context field written on deposit
module context_write_rotation_check
  import search_tile_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic                  queue_ready,
  input  logic [QUERY_BITS-1:0] queue_head,
  input  logic [CONTEXTS-1:0]   result_taken,
  input  context_update_t       descend_update,
  input  context_update_t       leaf_update,
  input  context_update_t       pop_update,
  input  context_update_t       mutant_descend_update,
  input  context_update_t       mutant_leaf_update,
  input  context_update_t       mutant_pop_update
);

  logic                    test_enable;
  logic [7:1]              issued = '0;
  logic [CONTEXTS-1:0]     busy;
  logic [CONTEXTS-1:0]     done;

  logic                    queue_take;
  logic [CONTEXTS-1:0]     result_full;
  logic [6:0]              result_key   [CONTEXTS];
  logic [12:0]             result_plane [CONTEXTS];
  logic                    issue_descend;
  logic                    issue_leaf;
  logic                    issue_pop;
  logic [7:0]              issue_node;
  logic                    issue_phase;
  logic [47:0]             stage1_query;
  logic [CONTEXT_BITS-1:0] stage3_context;
  logic [33:0]             stage3_best;
  logic [10:0]             stage3_min_a;
  logic                    stage3_cache_valid;
  logic [8:0]              stage3_cache_node;
  logic [10:0]             stage3_cache_a;
  logic [3:0]              stage3_depth;
  logic [33:0]             stage4_best;
  logic [33:0]             stage5_best;
  logic [21:0]             stage5_min_square;
  logic [33:0]             stage6_best;
  logic                    stage6_cache_valid;
  logic [8:0]              stage6_cache_node;
  logic [3:0]              stage6_depth;
  logic [1:0]              stage6_leaves;
  logic                    stage6_min_below_best;

  logic                    mutant_queue_take;
  logic [CONTEXTS-1:0]     mutant_result_full;
  logic [6:0]              mutant_result_key   [CONTEXTS];
  logic [12:0]             mutant_result_plane [CONTEXTS];
  logic                    mutant_issue_descend;
  logic                    mutant_issue_leaf;
  logic                    mutant_issue_pop;
  logic [7:0]              mutant_issue_node;
  logic                    mutant_issue_phase;
  logic [47:0]             mutant_stage1_query;
  logic [CONTEXT_BITS-1:0] mutant_stage3_context;
  logic [33:0]             mutant_stage3_best;
  logic [10:0]             mutant_stage3_min_a;
  logic                    mutant_stage3_cache_valid;
  logic [8:0]              mutant_stage3_cache_node;
  logic [10:0]             mutant_stage3_cache_a;
  logic [3:0]              mutant_stage3_depth;
  logic [33:0]             mutant_stage4_best;
  logic [33:0]             mutant_stage5_best;
  logic [21:0]             mutant_stage5_min_square;
  logic [33:0]             mutant_stage6_best;
  logic                    mutant_stage6_cache_valid;
  logic [8:0]              mutant_stage6_cache_node;
  logic [3:0]              mutant_stage6_depth;
  logic [1:0]              mutant_stage6_leaves;
  logic                    mutant_stage6_min_below_best;

  // Scan shift holds the clock gates open. The second task leaves it free.
`ifdef SCAN_FREE
  assign test_enable = scan_enable;
`else
  assign test_enable = 1'b0;
`endif

  context_rotation u_original (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .queue_ready           (queue_ready),
    .queue_head            (queue_head),
    .queue_take            (queue_take),
    .result_full           (result_full),
    .result_key            (result_key),
    .result_plane          (result_plane),
    .result_taken          (result_taken),
    .issue_descend         (issue_descend),
    .issue_leaf            (issue_leaf),
    .issue_pop             (issue_pop),
    .issue_node            (issue_node),
    .issue_phase           (issue_phase),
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
    .stage6_min_below_best (stage6_min_below_best),
    .descend_update        (descend_update),
    .leaf_update           (leaf_update),
    .pop_update            (pop_update)
  );

  context_rotation_mutant u_mutant (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .queue_ready           (queue_ready),
    .queue_head            (queue_head),
    .queue_take            (mutant_queue_take),
    .result_full           (mutant_result_full),
    .result_key            (mutant_result_key),
    .result_plane          (mutant_result_plane),
    .result_taken          (result_taken),
    .issue_descend         (mutant_issue_descend),
    .issue_leaf            (mutant_issue_leaf),
    .issue_pop             (mutant_issue_pop),
    .issue_node            (mutant_issue_node),
    .issue_phase           (mutant_issue_phase),
    .stage1_query          (mutant_stage1_query),
    .stage3_context        (mutant_stage3_context),
    .stage3_best           (mutant_stage3_best),
    .stage3_min_a          (mutant_stage3_min_a),
    .stage3_cache_valid    (mutant_stage3_cache_valid),
    .stage3_cache_node     (mutant_stage3_cache_node),
    .stage3_cache_a        (mutant_stage3_cache_a),
    .stage3_depth          (mutant_stage3_depth),
    .stage4_best           (mutant_stage4_best),
    .stage5_best           (mutant_stage5_best),
    .stage5_min_square     (mutant_stage5_min_square),
    .stage6_best           (mutant_stage6_best),
    .stage6_cache_valid    (mutant_stage6_cache_valid),
    .stage6_cache_node     (mutant_stage6_cache_node),
    .stage6_depth          (mutant_stage6_depth),
    .stage6_leaves         (mutant_stage6_leaves),
    .stage6_min_below_best (mutant_stage6_min_below_best),
    .descend_update        (mutant_descend_update),
    .leaf_update           (mutant_leaf_update),
    .pop_update            (mutant_pop_update)
  );

  // record the operations issued in the last seven cycles
  always @(posedge clk) begin
    if (!rst_n)
      issued <= '0;
    else
      issued <= {issued[6:1], issue_descend || issue_leaf || issue_pop};
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_state
    assign busy[c] = u_original.g_context[c].u_context.busy;
    assign done[c] = u_original.g_context[c].u_context.done;
  end

  // Compare two updates as a context takes them, under valid and each field
  // under its own write flag.
`define UPDATES_MATCH(check, a, b) \
    check (a.valid == b.valid); \
    if (a.valid) begin \
      check (a.done == b.done); \
      check (a.pop == b.pop); \
      check (a.phase == b.phase); \
      check (a.node_write == b.node_write); \
      check (a.best_write == b.best_write); \
      check (a.leaves_write == b.leaves_write); \
      check (a.depth_write == b.depth_write); \
      check (a.cache_write == b.cache_write); \
      check (a.min_a_write == b.min_a_write); \
      if (a.node_write) \
        check (a.node == b.node); \
      if (a.best_write) begin \
        check (a.best == b.best); \
        check (a.plane == b.plane); \
      end \
      if (a.leaves_write) \
        check (a.leaves == b.leaves); \
      if (a.depth_write) \
        check (a.depth == b.depth); \
      if (a.cache_write) begin \
        check (a.cache_valid == b.cache_valid); \
        check (a.cache_node == b.cache_node); \
        check (a.cache_a == b.cache_a); \
      end \
      if (a.min_a_write) \
        check (a.min_a == b.min_a); \
    end

  // The operation units return a result only for an operation issued six
  // cycles before, and the same result to both copies.
  always @* begin
    if (descend_update.valid || leaf_update.valid || pop_update.valid)
      assume (issued[6]);
    `UPDATES_MATCH(assume, descend_update, mutant_descend_update)
    `UPDATES_MATCH(assume, leaf_update, mutant_leaf_update)
    `UPDATES_MATCH(assume, pop_update, mutant_pop_update)
  end

  // Match a register or output in every cycle, or where the tile reads it
`define MATCH(path) \
  always @* assert (u_mutant.path == u_original.path);

`define MATCH_WHEN(path, condition) \
  always @* if (condition) assert (u_mutant.path == u_original.path);

  // contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    `MATCH(g_context[c].u_context.busy)
    `MATCH(g_context[c].u_context.done)
    `MATCH(g_context[c].u_context.result_full)
    `MATCH(g_context[c].u_context.result_key)
    `MATCH(g_context[c].u_context.result_plane)
    `MATCH(g_context[c].u_context.query)
    `MATCH(g_context[c].u_context.node)
    `MATCH(g_context[c].u_context.pop)
    `MATCH(g_context[c].u_context.plane)
    `MATCH(g_context[c].u_context.leaves)
    `MATCH(g_context[c].u_context.depth)
    `MATCH(g_context[c].u_context.cache_node)
    `MATCH(g_context[c].u_context.cache_a)
    `MATCH(g_context[c].u_context.min_a)
    `MATCH(g_context[c].u_context.u_clock_gate.enable_latched)

    // An idle context is read by no operation.
    if (c == `CONTEXT) begin : g_changed
`ifdef CHANGED_CACHE_VALID
      `MATCH_WHEN(g_context[c].u_context.cache_valid, busy[c])
      `MATCH(g_context[c].u_context.best)
`else
      `MATCH(g_context[c].u_context.cache_valid)
      `MATCH_WHEN(g_context[c].u_context.best, busy[c])
`endif
    end else begin : g_same
      `MATCH(g_context[c].u_context.cache_valid)
      `MATCH(g_context[c].u_context.best)
    end

    // A finished context is idle.
    always @* assert (!(done[c] && busy[c]));
  end

  // Each operation in flight belongs to the busy context whose slot issued it.
  for (genvar k = 1; k <= 7; k++) begin : g_issued
    always @* begin
      if (issued[k])
        assert (busy[3'(u_original.slot - 3'(k))]);
    end
  end

  always @* begin
    if (u_original.stage7_update.valid)
      assert (issued[7]);
    `UPDATES_MATCH(assert, u_original.stage7_update, u_mutant.stage7_update)
  end

  // slot and operation outputs
  `MATCH(slot)
  `MATCH(queue_take)
  `MATCH(issue_descend)
  `MATCH(issue_leaf)
  `MATCH(issue_pop)
  `MATCH(issue_node)
  `MATCH(issue_phase)
  `MATCH(stage1_query)
  `MATCH(stage3_context)
  `MATCH(stage3_min_a)
  `MATCH(stage3_cache_node)
  `MATCH(stage3_cache_a)
  `MATCH(stage3_depth)
  `MATCH(stage3_leaves)
  `MATCH(stage4_min_square)
  `MATCH(stage4_cache_node)
  `MATCH(stage4_depth)
  `MATCH(stage4_leaves)
  `MATCH(stage5_min_square)
  `MATCH(stage5_cache_node)
  `MATCH(stage5_depth)
  `MATCH(stage5_leaves)
  `MATCH(stage6_cache_node)
  `MATCH(stage6_depth)
  `MATCH(stage6_leaves)

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_result
    `MATCH(result_full[c])
    `MATCH(result_key[c])
    `MATCH(result_plane[c])
  end

  // The changed field travels with the slot and matches where an operation
  // carries it.
`ifdef CHANGED_CACHE_VALID
  `MATCH_WHEN(stage3_cache_valid, issued[3])
  `MATCH_WHEN(stage4_cache_valid, issued[4])
  `MATCH_WHEN(stage5_cache_valid, issued[5])
  `MATCH_WHEN(stage6_cache_valid, issued[6])
  `MATCH(stage3_best)
  `MATCH(stage4_best)
  `MATCH(stage5_best)
  `MATCH(stage6_best)
  `MATCH(stage5_min_below_best)
  `MATCH(stage6_min_below_best)
`else
  `MATCH(stage3_cache_valid)
  `MATCH(stage4_cache_valid)
  `MATCH(stage5_cache_valid)
  `MATCH(stage6_cache_valid)
  `MATCH_WHEN(stage3_best, issued[3])
  `MATCH_WHEN(stage4_best, issued[4])
  `MATCH_WHEN(stage5_best, issued[5])
  `MATCH_WHEN(stage6_best, issued[6])
  `MATCH_WHEN(stage5_min_below_best, issued[5])
  `MATCH_WHEN(stage6_min_below_best, issued[6])
`endif

endmodule
