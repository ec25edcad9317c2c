// Context state and rotation
module context_rotation
  import search_tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // query queue
  input  logic                    queue_ready,
  input  logic [QUERY_BITS-1:0]   queue_head,
  output logic                    queue_take,

  // result registers
  output logic [CONTEXTS-1:0]     result_full,
  output logic [6:0]              result_key   [CONTEXTS],
  output logic [12:0]             result_plane [CONTEXTS],
  input  logic [CONTEXTS-1:0]     result_taken,

  // operation issued at offset 0
  output logic                    issue_descend,
  output logic                    issue_leaf,
  output logic                    issue_pop,
  output logic [7:0]              issue_node,
  output logic                    issue_phase,

  // context fields along the slot
  output logic [47:0]             stage1_query,
  output logic [CONTEXT_BITS-1:0] stage3_context,
  output logic [33:0]             stage3_best,
  output logic [10:0]             stage3_min_a,
  output logic                    stage3_cache_valid,
  output logic [8:0]              stage3_cache_node,
  output logic [10:0]             stage3_cache_a,
  output logic [3:0]              stage3_depth,
  output logic [33:0]             stage4_best,
  output logic [33:0]             stage5_best,
  output logic [21:0]             stage5_min_square,
  output logic [33:0]             stage6_best,
  output logic                    stage6_cache_valid,
  output logic [8:0]              stage6_cache_node,
  output logic [3:0]              stage6_depth,
  output logic [1:0]              stage6_leaves,
  output logic                    stage6_min_below_best,

  // operation results at offset 6
  input  context_update_t         descend_update,
  input  context_update_t         leaf_update,
  input  context_update_t         pop_update
);

  logic [CONTEXT_BITS-1:0] slot;
  logic [CONTEXT_BITS-1:0] stage2_context;
  logic [CONTEXT_BITS-1:0] stage7_context;

  logic                  context_busy        [CONTEXTS];
  logic                  context_done        [CONTEXTS];
  logic [QUERY_BITS-1:0] context_query       [CONTEXTS];
  logic [8:0]            context_node        [CONTEXTS];
  logic                  context_pop         [CONTEXTS];
  logic                  context_phase       [CONTEXTS];
  logic [33:0]           context_best        [CONTEXTS];
  logic [1:0]            context_leaves      [CONTEXTS];
  logic [3:0]            context_depth       [CONTEXTS];
  logic                  context_cache_valid [CONTEXTS];
  logic [8:0]            context_cache_node  [CONTEXTS];
  logic [10:0]           context_cache_a     [CONTEXTS];
  logic [10:0]           context_min_a       [CONTEXTS];

  logic                  slot_busy;
  logic                  slot_done;
  logic                  slot_pop;
  logic [8:0]            slot_node;
  logic                  slot_deposit;
  logic                  slot_free;

  logic                  stage5_min_below_best;
  logic [21:0]           stage3_min_square;
  logic [21:0]           stage4_min_square;
  logic [3:0]            stage4_depth;
  logic                  stage4_cache_valid;
  logic [8:0]            stage4_cache_node;
  logic [1:0]            stage4_leaves;
  logic                  stage5_cache_valid;
  logic [8:0]            stage5_cache_node;
  logic [3:0]            stage5_depth;
  logic [1:0]            stage5_leaves;
  logic [1:0]            stage3_leaves;

  context_update_t       next_update;
  context_update_t       stage7_update;

  // rotate the slot, one context a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  assign stage2_context = slot - 3'd2;
  assign stage3_context = slot - 3'd3;
  assign stage7_context = slot - 3'd7;

  // contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    search_context #(
      .LANES (LANES)
    ) u_context (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (test_enable),
      .take           (queue_take && (slot == CONTEXT_BITS'(c))),
      .take_query     (queue_head),
      .deposit        (slot_deposit && (slot == CONTEXT_BITS'(c))),
      .result_taken   (result_taken[c]),
      .write          (stage7_update.valid && (stage7_context == CONTEXT_BITS'(c))),
      .update         (stage7_update),
      .busy           (context_busy[c]),
      .done           (context_done[c]),
      .result_full    (result_full[c]),
      .result_key     (result_key[c]),
      .result_plane   (result_plane[c]),
      .query          (context_query[c]),
      .node           (context_node[c]),
      .pop            (context_pop[c]),
      .phase          (context_phase[c]),
      .best           (context_best[c]),
      .leaves         (context_leaves[c]),
      .depth          (context_depth[c]),
      .cache_valid    (context_cache_valid[c]),
      .cache_node     (context_cache_node[c]),
      .cache_a        (context_cache_a[c]),
      .min_a          (context_min_a[c])
    );
  end

  // read the slot owner at offset 0
  assign slot_busy = context_busy[slot];
  assign slot_done = context_done[slot];
  assign slot_pop = context_pop[slot];
  assign slot_node = context_node[slot];

  // move a finished result to its register, then take a new query
  assign slot_deposit = slot_done && !result_full[slot];
  assign slot_free = !slot_busy && (!slot_done || slot_deposit);
  assign queue_take = slot_free && queue_ready;

  // issue the slot's operation
  assign issue_descend = queue_take || (slot_busy && !slot_pop && !slot_node[8]);
  assign issue_leaf = slot_busy && !slot_pop && slot_node[8];
  assign issue_pop = slot_busy && slot_pop;
  assign issue_node = queue_take ? 8'd1 : slot_node[7:0];
  assign issue_phase = context_phase[slot];

  // read the query at offset 0, from the queue head when the slot takes a query
  always_ff @(posedge clk) begin
    stage1_query <= queue_take ? queue_head[47:0] : context_query[slot][47:0];
  end

  // read the search state at offset 2
  always_ff @(posedge clk) begin
    stage3_best <= context_best[stage2_context];
    stage3_min_a <= context_min_a[stage2_context];
    stage3_cache_valid <= context_cache_valid[stage2_context];
    stage3_cache_node <= context_cache_node[stage2_context];
    stage3_cache_a <= context_cache_a[stage2_context];
    stage3_depth <= context_depth[stage2_context];
    stage3_leaves <= context_leaves[stage2_context];
  end

  squarer #(
    .WIDTH (11)
  ) u_min_squarer (
    .value  (stage3_min_a),
    .square (stage3_min_square)
  );

  // carry it to the stages that decide
  always_ff @(posedge clk) begin
    stage4_best <= stage3_best;
    stage4_min_square <= stage3_min_square;
    stage4_cache_valid <= stage3_cache_valid;
    stage4_cache_node <= stage3_cache_node;
    stage4_depth <= stage3_depth;
    stage4_leaves <= stage3_leaves;

    stage5_best <= stage4_best;
    stage5_min_square <= stage4_min_square;
    stage5_cache_valid <= stage4_cache_valid;
    stage5_cache_node <= stage4_cache_node;
    stage5_depth <= stage4_depth;
    stage5_leaves <= stage4_leaves;
    stage5_min_below_best <= ({12'd0, stage4_min_square} < stage4_best);

    stage6_best <= stage5_best;
    stage6_cache_valid <= stage5_cache_valid;
    stage6_cache_node <= stage5_cache_node;
    stage6_depth <= stage5_depth;
    stage6_leaves <= stage5_leaves;
    stage6_min_below_best <= stage5_min_below_best;
  end

  // register the operation's result for offset 7
  always_comb begin
    if (descend_update.valid) begin
      next_update = descend_update;
    end else if (leaf_update.valid) begin
      next_update = leaf_update;
    end else begin
      next_update = pop_update;
    end
  end

  always_ff @(posedge clk) begin
    stage7_update <= next_update;
    if (!rst_n) begin
      stage7_update.valid <= 1'b0;
    end
  end

endmodule
