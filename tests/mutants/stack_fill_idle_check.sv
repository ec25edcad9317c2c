// Search tile idle at each stack fill
module stack_fill_idle_check
  import search_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  scan_in,
  input  logic        query_valid,
  input  logic [56:0] query_data,
  input  logic        result_credit,
  input  logic        fill_valid,
  input  logic [11:0] fill_addr,
  input  logic [63:0] fill_data
);

  localparam int RESET_CYCLES = 20;

  logic [1:0]  scan_out;
  logic        query_credit;
  logic        result_valid;
  logic [30:0] result_data;

  logic        first_cycle = 1'b1;
  logic        reset_before = 1'b0;
  logic [4:0]  reset_cycles = '0;
  logic        reset_acted = 1'b0;
  logic        settled;
  logic [5:0]  credits;
  logic [6:0]  outstanding;
  logic        stack_fill;
  logic        tile_idle;
  logic [6:0]  held;
  logic [5:0]  queued;

  clock_steps u_clock_steps (
    .clk (clk)
  );

  // Scan is off, as the sign-off holds it outside scan shift.
  search_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_credit  (query_credit),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_credit (result_credit),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  // count reset edges
  always @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 5'd31)
      reset_cycles <= reset_cycles + 5'd1;
    if (!u_tile.core_rst_n)
      reset_acted <= 1'b1;
  end

  // Check only once a reset has cleared the tile.
  assign settled = reset_acted;

  // count the top's credits and the queries still without a result
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(pungwe_pkg::QUEUE_DEPTH);
      outstanding <= '0;
    end else begin
      credits <= credits - 6'(query_valid) + 6'(query_credit);
      outstanding <= outstanding + 7'(query_valid) - 7'(result_valid);
    end
  end

  // The tile starts in reset and each reset lasts RESET_CYCLES. The top
  // sends a query only with a credit and never while the tile's query port
  // is in reset, which ends one cycle after rst_n because the tile registers
  // its reset. It fills the stack RAMs only while no segment is open, so
  // every query that it sent to the tile has its result. The second task
  // drops that rule and must fail.
  assign stack_fill = fill_valid && ((fill_addr[11:9] == 3'd3) || (fill_addr[11:9] == 3'd4));

  always @* begin
    if (first_cycle)
      assume (!rst_n);
    if (rst_n && reset_before)
      assume (reset_cycles >= RESET_CYCLES);
    if (!rst_n || reset_before || (credits == '0))
      assume (!query_valid);
`ifndef OPEN_FILL
    if (stack_fill)
      assume ((outstanding == '0) && !query_valid);
`endif
  end

  // collect the tile's search state
  always @* begin
    tile_idle = !u_tile.issue_descend && !u_tile.issue_leaf && !u_tile.issue_pop
                && !u_tile.u_split_node_unit.stage1_valid && !u_tile.u_split_node_unit.stage2_valid
                && !u_tile.u_split_node_unit.stage3_valid && (u_tile.u_split_node_unit.late_valid == '0)
                && (u_tile.u_stack_unit.early_valid == '0) && !u_tile.u_stack_unit.stage4_valid
                && !u_tile.u_stack_unit.stage5_valid && !u_tile.u_stack_unit.stage6_valid
                && (u_tile.u_leaf_unit.stage_valid == '0) && !u_tile.u_context_rotation.stage7_update.valid;
    for (int c = 0; c < CONTEXTS; c++)
      tile_idle = tile_idle && !u_tile.u_context_rotation.context_busy[c];
  end

  // Count the queries held in the tile, from its input register to the
  // result port. They match the outstanding count outside reset.
  always @* begin
    queued = 6'(u_tile.query_valid_q) + 6'(u_tile.u_query_queue.stored) + 6'(u_tile.u_query_queue.ready);
    held = 7'(queued) + 7'(u_tile.u_result_sender.chosen_valid) + 7'(result_valid);
    for (int c = 0; c < CONTEXTS; c++)
      held = held + 7'(u_tile.u_context_rotation.context_busy[c]) + 7'(u_tile.u_context_rotation.context_done[c])
             + 7'(u_tile.result_full[c]);
  end

  always @* begin
    if (first_cycle)
      assert (!reset_before && (reset_cycles == '0) && !reset_acted);
    if (!first_cycle) begin
      assert (reset_before == !u_tile.reset_registered_n);
      assert (reset_before == (reset_cycles != '0));
      if (reset_before)
        assert ((outstanding == '0) && (credits == 6'(pungwe_pkg::QUEUE_DEPTH)));
      if (reset_cycles >= 5'd2)
        assert ((held == '0) && !query_credit);
    end
    if (settled && !reset_before && u_tile.core_rst_n) begin
      assert (held == outstanding);
      assert (7'(queued) + 7'(query_credit) + 7'(credits) == 7'(pungwe_pkg::QUEUE_DEPTH));
    end
    if (settled && (u_tile.fill_stack_write != 2'b00))
      assert (tile_idle);
  end

`include "stack_write_pipeline.svh"

endmodule
