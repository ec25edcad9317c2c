// Search tile
module search_tile
  import search_tile_pkg::*;
#(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = pungwe_pkg::QUEUE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        query_valid,
  input  logic [56:0] query_data,
  output logic        query_credit,

  output logic        result_valid,
  output logic [30:0] result_data,
  input  logic        result_credit,

  input  logic        fill_valid,
  input  logic [11:0] fill_addr,
  input  logic [63:0] fill_data
);

  logic                    reset_registered_n;
  logic                    core_rst_n;

  logic                    query_valid_q;
  logic [QUERY_BITS-1:0]   query_q;
  logic                    result_credit_q;
  logic                    fill_valid_q;
  logic [11:0]             fill_addr_q;
  logic [63:0]             fill_data_q;

  logic                    queue_ready;
  logic [QUERY_BITS-1:0]   queue_head;
  logic                    queue_take;

  logic [CONTEXTS-1:0]     result_full;
  logic [6:0]              result_key   [CONTEXTS];
  logic [12:0]             result_plane [CONTEXTS];
  logic [CONTEXTS-1:0]     result_taken;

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

  context_update_t         descend_update;
  context_update_t         leaf_update;
  context_update_t         pop_update;

  logic                    fill_split_write;
  logic                    fill_leaf_a_write;
  logic                    fill_leaf_b_write;
  logic [1:0]              fill_stack_write;
  logic [6:0]              fill_split_address;
  logic [7:0]              fill_leaf_address;
  logic [5:0]              fill_stack_address;
  logic [63:0]             fill_word_data;
  logic [127:0]            fill_leaf_data;

  logic                    push_write;
  logic [27:0]             push_entry;

  logic                    split_enable;
  logic                    split_write;
  logic [6:0]              split_address;
  logic [63:0]             split_write_data;
  logic [63:0]             split_read_data;
  logic                    leaf_a_enable;
  logic                    leaf_a_write;
  logic [7:0]              leaf_a_address;
  logic [127:0]            leaf_a_write_data;
  logic [127:0]            leaf_a_read_data;
  logic                    leaf_b_enable;
  logic                    leaf_b_write;
  logic [7:0]              leaf_b_address;
  logic [127:0]            leaf_b_write_data;
  logic [127:0]            leaf_b_read_data;
  logic [1:0]              stack_enable;
  logic [1:0]              stack_write;
  logic [5:0]              stack_address    [2];
  logic [27:0]             stack_write_data [2];
  logic [27:0]             stack_read_data  [2];

  // register the core reset, bypassed in test mode
  always_ff @(posedge clk) begin
    reset_registered_n <= rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : reset_registered_n;

  // scan chains are stitched in the layout
  assign scan_out = 2'b00;

  // register the input ports
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      query_valid_q <= 1'b0;
      result_credit_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end else begin
      query_valid_q <= query_valid;
      result_credit_q <= result_credit;
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_q <= query_data[QUERY_BITS-1:0];
    fill_addr_q <= fill_addr;
    fill_data_q <= fill_data;
  end

  // return a credit for each query taken from the queue
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      query_credit <= 1'b0;
    end else begin
      query_credit <= queue_take;
    end
  end

  query_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_query_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_enable),
    .write       (query_valid_q),
    .write_query (query_q),
    .read        (queue_take),
    .ready       (queue_ready),
    .head        (queue_head)
  );

  context_rotation #(
    .LANES (LANES)
  ) u_context_rotation (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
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

  split_node_unit u_split_node_unit (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .issue_descend      (issue_descend),
    .issue_node         (issue_node),
    .fill_split_write   (fill_split_write),
    .fill_split_address (fill_split_address),
    .fill_data          (fill_word_data),
    .fill_stack_write   (fill_stack_write),
    .ram_enable         (split_enable),
    .ram_write          (split_write),
    .ram_address        (split_address),
    .ram_write_data     (split_write_data),
    .ram_read_data      (split_read_data),
    .stage1_query       (stage1_query),
    .stage3_best        (stage3_best),
    .stage3_min_a       (stage3_min_a),
    .stage3_cache_valid (stage3_cache_valid),
    .stage3_cache_node  (stage3_cache_node),
    .stage3_cache_a     (stage3_cache_a),
    .stage3_depth       (stage3_depth),
    .stage6_cache_valid (stage6_cache_valid),
    .stage6_depth       (stage6_depth),
    .push_write         (push_write),
    .push_entry         (push_entry),
    .update             (descend_update)
  );

  stack_unit u_stack_unit (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .issue_pop             (issue_pop),
    .fill_stack_write      (fill_stack_write),
    .fill_stack_address    (fill_stack_address),
    .fill_data             (fill_word_data[27:0]),
    .ram_enable            (stack_enable),
    .ram_write             (stack_write),
    .ram_address           (stack_address),
    .ram_write_data        (stack_write_data),
    .ram_read_data         (stack_read_data),
    .push_write            (push_write),
    .push_entry            (push_entry),
    .stage3_context        (stage3_context),
    .stage3_depth          (stage3_depth),
    .stage6_best           (stage6_best),
    .stage6_depth          (stage6_depth),
    .update                (pop_update)
  );

  leaf_unit #(
    .LANES (LANES)
  ) u_leaf_unit (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .issue_leaf            (issue_leaf),
    .issue_bucket          (issue_node),
    .issue_phase           (issue_phase),
    .fill_leaf_a_write     (fill_leaf_a_write),
    .fill_leaf_b_write     (fill_leaf_b_write),
    .fill_leaf_address     (fill_leaf_address),
    .fill_leaf_data        (fill_leaf_data),
    .ram_a_enable          (leaf_a_enable),
    .ram_a_write           (leaf_a_write),
    .ram_a_address         (leaf_a_address),
    .ram_a_write_data      (leaf_a_write_data),
    .ram_a_read_data       (leaf_a_read_data),
    .ram_b_enable          (leaf_b_enable),
    .ram_b_write           (leaf_b_write),
    .ram_b_address         (leaf_b_address),
    .ram_b_write_data      (leaf_b_write_data),
    .ram_b_read_data       (leaf_b_read_data),
    .stage1_query          (stage1_query),
    .stage3_cache_a        (stage3_cache_a),
    .stage4_best           (stage4_best),
    .stage5_best           (stage5_best),
    .stage5_min_square     (stage5_min_square),
    .stage6_cache_valid    (stage6_cache_valid),
    .stage6_cache_node     (stage6_cache_node),
    .stage6_depth          (stage6_depth),
    .stage6_leaves         (stage6_leaves),
    .stage6_min_below_best (stage6_min_below_best),
    .update                (leaf_update)
  );

  result_sender #(
    .CREDITS (pungwe_pkg::RESULT_DEPTH)
  ) u_result_sender (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .result_full   (result_full),
    .result_key    (result_key),
    .result_plane  (result_plane),
    .result_taken  (result_taken),
    .result_credit (result_credit_q),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

  fill_writer u_fill_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fill_valid    (fill_valid_q),
    .fill_addr     (fill_addr_q),
    .fill_data     (fill_data_q),
    .split_write   (fill_split_write),
    .leaf_a_write  (fill_leaf_a_write),
    .leaf_b_write  (fill_leaf_b_write),
    .stack_write   (fill_stack_write),
    .split_address (fill_split_address),
    .leaf_address  (fill_leaf_address),
    .stack_address (fill_stack_address),
    .word_data     (fill_word_data),
    .leaf_data     (fill_leaf_data)
  );

  // memories
  split_node_ram u_split_ram (
    .clk        (clk),
    .enable     (split_enable),
    .write      (split_write),
    .address    (split_address),
    .write_data (split_write_data),
    .read_data  (split_read_data)
  );

  leaf_ram u_leaf_ram_a (
    .clk        (clk),
    .enable     (leaf_a_enable),
    .write      (leaf_a_write),
    .address    (leaf_a_address),
    .write_data (leaf_a_write_data),
    .read_data  (leaf_a_read_data)
  );

  leaf_ram u_leaf_ram_b (
    .clk        (clk),
    .enable     (leaf_b_enable),
    .write      (leaf_b_write),
    .address    (leaf_b_address),
    .write_data (leaf_b_write_data),
    .read_data  (leaf_b_read_data)
  );

  stack_ram u_stack_ram0 (
    .clk        (clk),
    .enable     (stack_enable[0]),
    .write      (stack_write[0]),
    .address    (stack_address[0]),
    .write_data (stack_write_data[0]),
    .read_data  (stack_read_data[0])
  );

  stack_ram u_stack_ram1 (
    .clk        (clk),
    .enable     (stack_enable[1]),
    .write      (stack_write[1]),
    .address    (stack_address[1]),
    .write_data (stack_write_data[1]),
    .read_data  (stack_read_data[1])
  );

endmodule
