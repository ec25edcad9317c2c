// Stack unit against its copy without the pop reset
module stack_pop_reset_check
  import search_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    issue_pop,
  input  logic [1:0]              fill_stack_write,
  input  logic [5:0]              fill_stack_address,
  input  logic [27:0]             fill_data,
  input  logic                    push_write,
  input  logic [27:0]             push_entry,
  input  logic [CONTEXT_BITS-1:0] stage3_context,
  input  logic [3:0]              stage3_depth,
  input  logic [33:0]             stage6_best,
  input  logic [3:0]              stage6_depth,
  input  logic [27:0]             read_data_0,
  input  logic [27:0]             read_data_1,
  input  logic [27:0]             unreset_read_data_0,
  input  logic [27:0]             unreset_read_data_1
);

`ifdef SHORT_RESET
  localparam int RESET_CYCLES = 3;
`else
  localparam int RESET_CYCLES = 20;
`endif

  logic [1:0]      ram_enable;
  logic [1:0]      ram_write;
  logic [5:0]      ram_address        [2];
  logic [27:0]     ram_write_data     [2];
  logic [27:0]     ram_read_data      [2];
  context_update_t update;

  logic [1:0]      unreset_enable;
  logic [1:0]      unreset_write;
  logic [5:0]      unreset_address    [2];
  logic [27:0]     unreset_write_data [2];
  logic [27:0]     unreset_read_data  [2];
  context_update_t unreset_update;

  logic            first_cycle = 1'b1;
  logic            reset_before = 1'b0;
  logic [4:0]      reset_cycles = '0;
  logic [1:0]      same_read = 2'b11;

  assign ram_read_data[0] = read_data_0;
  assign ram_read_data[1] = read_data_1;
  assign unreset_read_data[0] = unreset_read_data_0;
  assign unreset_read_data[1] = unreset_read_data_1;

  stack_unit u_stack_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_pop          (issue_pop),
    .fill_stack_write   (fill_stack_write),
    .fill_stack_address (fill_stack_address),
    .fill_data          (fill_data),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data),
    .push_write         (push_write),
    .push_entry         (push_entry),
    .stage3_context     (stage3_context),
    .stage3_depth       (stage3_depth),
    .stage6_best        (stage6_best),
    .stage6_depth       (stage6_depth),
    .update             (update)
  );

  stack_unit_unreset u_unreset (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_pop          (issue_pop),
    .fill_stack_write   (fill_stack_write),
    .fill_stack_address (fill_stack_address),
    .fill_data          (fill_data),
    .ram_enable         (unreset_enable),
    .ram_write          (unreset_write),
    .ram_address        (unreset_address),
    .ram_write_data     (unreset_write_data),
    .ram_read_data      (unreset_read_data),
    .push_write         (push_write),
    .push_entry         (push_entry),
    .stage3_context     (stage3_context),
    .stage3_depth       (stage3_depth),
    .stage6_best        (stage6_best),
    .stage6_depth       (stage6_depth),
    .update             (unreset_update)
  );

  // count the edges of each reset
  always @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 5'd31)
      reset_cycles <= reset_cycles + 5'd1;
  end

  // start both copies from one arbitrary state
  always @* begin
    if (first_cycle) begin
      assume (u_unreset.early_valid == u_stack_unit.early_valid);
      assume (u_unreset.stage4_valid == u_stack_unit.stage4_valid);
      assume (u_unreset.stage4_lost == u_stack_unit.stage4_lost);
      assume (u_unreset.stage4_first_odd == u_stack_unit.stage4_first_odd);
      assume (u_unreset.stage4_second_exists == u_stack_unit.stage4_second_exists);
      assume (u_unreset.stage5_valid == u_stack_unit.stage5_valid);
      assume (u_unreset.stage5_lost == u_stack_unit.stage5_lost);
      assume (u_unreset.stage5_second_exists == u_stack_unit.stage5_second_exists);
      assume (u_unreset.stage5_first == u_stack_unit.stage5_first);
      assume (u_unreset.stage5_second == u_stack_unit.stage5_second);
      assume (u_unreset.stage6_valid == u_stack_unit.stage6_valid);
      assume (u_unreset.stage6_lost == u_stack_unit.stage6_lost);
      assume (u_unreset.stage6_second_exists == u_stack_unit.stage6_second_exists);
      assume (u_unreset.stage6_first_node == u_stack_unit.stage6_first_node);
      assume (u_unreset.stage6_second_node == u_stack_unit.stage6_second_node);
      assume (u_unreset.stage6_first_square == u_stack_unit.stage6_first_square);
      assume (u_unreset.stage6_second_square == u_stack_unit.stage6_second_square);
      assume (u_unreset.stage6_first_below == u_stack_unit.stage6_first_below);
      assume (u_unreset.stage6_second_below == u_stack_unit.stage6_second_below);
      assume (u_unreset.stage6_second_below_square == u_stack_unit.stage6_second_below_square);
    end
  end

  // The unit starts in reset, and each reset lasts at least RESET_CYCLES.
  // After an edge in reset the tile gives no pop, push or fill write, and a
  // push never meets the stack read of a pop, because a slot issues one
  // operation.
  always @* begin
    if (first_cycle)
      assume (!rst_n);
    if (rst_n && reset_before)
      assume (reset_cycles >= RESET_CYCLES);
    if (reset_before)
      assume (!issue_pop && !push_write && fill_stack_write == 2'b00);
    if (!first_cycle && push_write)
      assume (!u_stack_unit.early_valid[2]);
  end

  // Each copy has its own RAM output register, as in the macro model, and
  // both start with the same words and output. The contents stay the same
  // because the writes are asserted to match, so the outputs match until one
  // copy reads alone or the two read different addresses.
  for (genvar r = 0; r < 2; r++) begin : g_ram
    logic reads;
    logic unreset_reads;

    assign reads = ram_enable[r] && !ram_write[r];
    assign unreset_reads = unreset_enable[r] && !unreset_write[r];

    always @(posedge clk) begin
      if (reads || unreset_reads)
        same_read[r] <= reads && unreset_reads && (ram_address[r] == unreset_address[r]);
    end

    always @* begin
      if (same_read[r])
        assume (ram_read_data[r] == unreset_read_data[r]);
    end

    // Writes match in every cycle, reset or not, so both RAMs hold the same
    // words. Outside reset every RAM pin matches.
    always @* begin
      assert (unreset_write[r] == ram_write[r]);
      if (ram_write[r]) begin
        assert (unreset_address[r] == ram_address[r]);
        assert (unreset_write_data[r] == ram_write_data[r]);
      end
      if (rst_n) begin
        assert (unreset_enable[r] == ram_enable[r]);
        assert (unreset_address[r] == ram_address[r]);
        assert (unreset_write_data[r] == ram_write_data[r]);
      end
    end
  end

  // A context takes the update only with its valid, and each field only with
  // the field's own write flag.
  always @* begin
    assert (unreset_update.valid == update.valid);
    if (update.valid) begin
      assert (unreset_update.done == update.done);
      assert (unreset_update.pop == update.pop);
      assert (unreset_update.phase == update.phase);
      assert (unreset_update.node_write == update.node_write);
      assert (unreset_update.best_write == update.best_write);
      assert (unreset_update.leaves_write == update.leaves_write);
      assert (unreset_update.depth_write == update.depth_write);
      assert (unreset_update.cache_write == update.cache_write);
      assert (unreset_update.min_a_write == update.min_a_write);
      if (update.node_write)
        assert (unreset_update.node == update.node);
      if (update.best_write) begin
        assert (unreset_update.best == update.best);
        assert (unreset_update.plane == update.plane);
      end
      if (update.leaves_write)
        assert (unreset_update.leaves == update.leaves);
      if (update.depth_write)
        assert (unreset_update.depth == update.depth);
      if (update.cache_write) begin
        assert (unreset_update.cache_valid == update.cache_valid);
        assert (unreset_update.cache_node == update.cache_node);
        assert (unreset_update.cache_a == update.cache_a);
      end
      if (update.min_a_write)
        assert (unreset_update.min_a == update.min_a);
    end
  end

endmodule
