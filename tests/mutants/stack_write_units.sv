// Fill writer and stack-side units as wired in the search tile
module stack_write_units
  import search_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    fill_valid_q,
  input  logic [11:0]             fill_addr_q,
  input  logic [63:0]             fill_data_q,
  input  logic                    issue_descend,
  input  logic                    issue_pop,
  input  logic [7:0]              issue_node,
  output logic                    fill_split_write,
  output logic                    fill_leaf_a_write,
  output logic                    fill_leaf_b_write,
  output logic [1:0]              fill_stack_write,
  output logic [6:0]              fill_split_address,
  output logic [7:0]              fill_leaf_address,
  output logic [5:0]              fill_stack_address,
  output logic [63:0]             fill_word_data,
  output logic [127:0]            fill_leaf_data,
  output logic                    split_enable,
  output logic                    split_write,
  output logic [6:0]              split_address,
  output logic [63:0]             split_write_data,
  input  logic [63:0]             split_read_data,
  output logic [1:0]              stack_enable,
  output logic [1:0]              stack_write,
  output logic [5:0]              stack_address    [2],
  output logic [27:0]             stack_write_data [2],
  input  logic [27:0]             stack_read_data  [2],
  input  logic [47:0]             stage1_query,
  input  logic [CONTEXT_BITS-1:0] stage3_context,
  input  logic [33:0]             stage3_best,
  input  logic [10:0]             stage3_min_a,
  input  logic                    stage3_cache_valid,
  input  logic [8:0]              stage3_cache_node,
  input  logic [10:0]             stage3_cache_a,
  input  logic [3:0]              stage3_depth,
  input  logic [33:0]             stage6_best,
  input  logic                    stage6_cache_valid,
  input  logic [3:0]              stage6_depth,
  output context_update_t         descend_update,
  output context_update_t         pop_update
);

  logic        push_write;
  logic [27:0] push_entry;

  // The instances below are the tile's own, line for line.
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

endmodule
