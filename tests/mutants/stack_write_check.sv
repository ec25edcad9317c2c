// Search tile against a mutant's stack-side units
module stack_write_check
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
  input  logic [63:0] fill_data,
  input  logic [27:0] mutant_read_data_0,
  input  logic [27:0] mutant_read_data_1,
  input  logic        chosen_ram,
  input  logic [5:0]  chosen_address
);

  localparam int RESET_CYCLES = 20;

  logic [1:0]      scan_out;
  logic            query_credit;
  logic            result_valid;
  logic [30:0]     result_data;

  logic            first_cycle = 1'b1;
  logic            reset_before = 1'b0;
  logic [4:0]      reset_cycles = '0;
  logic [3:0]      core_reset_cycles = '0;
  logic            settled;
  logic            tile_idle;

  logic [27:0]     mutant_read_data [2];
  logic [1:0]      same_read = 2'b00;
  logic            word_ram;
  logic [5:0]      word_address;
  logic            held_ram;
  logic [5:0]      held_address;
  logic            word_dirty;
  logic [2:0]      word_context;
  logic [3:0]      word_depth;
  logic [2:0]      rotation_slot;
  logic            push_pending;
  logic [1:0]      word_writes;
  logic [1:0]      word_same;
  logic [1:0]      word_reads;
  logic [1:0]      word_read_alike;
  logic            compared_write;

`ifdef BUSY_SLOTS
  assign compared_write = u_tile.u_context_rotation.context_busy[u_tile.stage3_context];
`else
  assign compared_write = 1'b1;
`endif

  assign mutant_read_data[0] = mutant_read_data_0;
  assign mutant_read_data[1] = mutant_read_data_1;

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

  // mutant units on the tile's own signals
  stack_write_units_mutant u_mutant (
    .clk                (clk),
    .core_rst_n         (u_tile.core_rst_n),
    .fill_valid_q       (u_tile.fill_valid_q),
    .fill_addr_q        (u_tile.fill_addr_q),
    .fill_data_q        (u_tile.fill_data_q),
    .issue_descend      (u_tile.issue_descend),
    .issue_pop          (u_tile.issue_pop),
    .issue_node         (u_tile.issue_node),
    .fill_split_write   (),
    .fill_leaf_a_write  (),
    .fill_leaf_b_write  (),
    .fill_stack_write   (),
    .fill_split_address (),
    .fill_leaf_address  (),
    .fill_stack_address (),
    .fill_word_data     (),
    .fill_leaf_data     (),
    .split_enable       (),
    .split_write        (),
    .split_address      (),
    .split_write_data   (),
    .split_read_data    (u_tile.split_read_data),
    .stack_enable       (),
    .stack_write        (),
    .stack_address      (),
    .stack_write_data   (),
    .stack_read_data    (mutant_read_data),
    .stage1_query       (u_tile.stage1_query),
    .stage3_context     (u_tile.stage3_context),
    .stage3_best        (u_tile.stage3_best),
    .stage3_min_a       (u_tile.stage3_min_a),
    .stage3_cache_valid (u_tile.stage3_cache_valid),
    .stage3_cache_node  (u_tile.stage3_cache_node),
    .stage3_cache_a     (u_tile.stage3_cache_a),
    .stage3_depth       (u_tile.stage3_depth),
    .stage6_best        (u_tile.stage6_best),
    .stage6_cache_valid (u_tile.stage6_cache_valid),
    .stage6_depth       (u_tile.stage6_depth),
    .descend_update     (),
    .pop_update         ()
  );

  // count reset edges
  always @(posedge clk) begin
    first_cycle <= 1'b0;
    reset_before <= !rst_n;
    if (rst_n)
      reset_cycles <= '0;
    else if (reset_cycles != 5'd31)
      reset_cycles <= reset_cycles + 5'd1;
    if (!u_tile.core_rst_n && core_reset_cycles != 4'd15)
      core_reset_cycles <= core_reset_cycles + 4'd1;
  end

  // Compare only once the first reset has flushed both copies' pipelines.
  assign settled = (core_reset_cycles >= 4'd8);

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

  // The tile starts in reset and each reset lasts RESET_CYCLES. A stack fill
  // reaches the fill writer only while the tile is idle, which the task
  // fill_idle proves from the fill rule at the ports.
  always @* begin
    if (first_cycle)
      assume (!rst_n);
    if (rst_n && reset_before)
      assume (reset_cycles >= RESET_CYCLES);
`ifndef OPEN_FILL
    if (settled && (u_tile.fill_stack_write != 2'b00))
      assume (tile_idle);
`endif
  end

  // Each copy of a stack RAM has its own words and output register, and the
  // outputs match after both copies last read one address once settled. A
  // read of a word that differs between the copies would break that, so the
  // proof follows one word, chosen freely, and asserts that no read finds it
  // changed.
  for (genvar r = 0; r < 2; r++) begin : g_ram
    logic tile_writes;
    logic mutant_writes;
    logic tile_reads;
    logic mutant_reads;
    logic same_write;

    assign tile_writes = u_tile.stack_enable[r] && u_tile.stack_write[r];
    assign mutant_writes = u_mutant.stack_enable[r] && u_mutant.stack_write[r];
    assign tile_reads = u_tile.stack_enable[r] && !u_tile.stack_write[r];
    assign mutant_reads = u_mutant.stack_enable[r] && !u_mutant.stack_write[r];
    assign same_write = tile_writes && mutant_writes && (u_mutant.stack_address[r] == u_tile.stack_address[r])
                        && (u_mutant.stack_write_data[r] == u_tile.stack_write_data[r]);

    always @(posedge clk) begin
      if (tile_reads || mutant_reads)
        same_read[r] <= settled && tile_reads && mutant_reads && (u_mutant.stack_address[r] == u_tile.stack_address[r]);
    end

    always @* begin
      if (same_read[r])
        assume (mutant_read_data[r] == u_tile.stack_read_data[r]);
    end

    assign word_writes[r] = (word_ram == 1'(r)) && ((tile_writes && (u_tile.stack_address[r] == word_address))
                                                   || (mutant_writes && (u_mutant.stack_address[r] == word_address)));
    assign word_same[r] = same_write;
    assign word_reads[r] = (word_ram == 1'(r)) && ((tile_reads && (u_tile.stack_address[r] == word_address))
                                                  || (mutant_reads && (u_mutant.stack_address[r] == word_address)));
    assign word_read_alike[r] = tile_reads && mutant_reads && (u_mutant.stack_address[r] == u_tile.stack_address[r]);

`ifdef WORDS_DIFFER
    // The third task asserts that both copies write alike once settled, and
    // must fail.
    always @* begin
      if (settled && u_tile.core_rst_n && (tile_writes || mutant_writes) && compared_write)
        assert (same_write);
    end
`endif
  end

  // choose the followed word in the first cycle and hold it
  assign word_ram = first_cycle ? chosen_ram : held_ram;
  assign word_address = first_cycle ? chosen_address : held_address;

  always @(posedge clk) begin
    held_ram <= word_ram;
    held_address <= word_address;
  end

  // The followed word is dirty once a write to it differs between the
  // copies, and clean again after one write that both make alike.
  always @(posedge clk) begin
    if (word_writes[word_ram])
      word_dirty <= !word_same[word_ram];
  end

  always @* begin
    if (first_cycle)
      assume (!word_dirty);
    if (settled && word_reads[word_ram]) begin
      assert (word_read_alike[word_ram]);
      assert (!word_dirty);
    end
  end

  // The word's context writes it at its depth and reads it below, so a
  // dirty word lies at or above the depth of a busy context, and above it
  // while a push of that context is on its way to the depth. A pop is issued
  // only with entries on the stack, and the depth along the slot is the
  // context's own.
  assign word_context = word_address[5:3];
  assign word_depth = {word_address[2:0], word_ram};

  always @* begin
    rotation_slot = u_tile.u_context_rotation.slot;
    push_pending = (u_tile.u_split_node_unit.late_valid[0] && !u_tile.u_split_node_unit.late_lost[0]
                    && u_tile.u_split_node_unit.late_push[0] && u_tile.u_context_rotation.stage4_cache_valid
                    && (rotation_slot - 3'd4 == word_context))
                   || (u_tile.u_split_node_unit.late_valid[1] && !u_tile.u_split_node_unit.late_lost[1]
                       && u_tile.u_split_node_unit.late_push[1] && u_tile.u_context_rotation.stage5_cache_valid
                       && (rotation_slot - 3'd5 == word_context))
                   || (u_tile.u_split_node_unit.late_valid[2] && !u_tile.u_split_node_unit.late_lost[2]
                       && u_tile.u_split_node_unit.late_push[2] && u_tile.stage6_cache_valid
                       && (rotation_slot - 3'd6 == word_context))
                   || (u_tile.u_context_rotation.stage7_update.valid && u_tile.u_context_rotation.stage7_update.depth_write
                       && u_tile.u_context_rotation.stage7_update.cache_write && (rotation_slot - 3'd7 == word_context));
  end

  always @* begin
    if (settled) begin
      if (word_dirty && u_tile.u_context_rotation.context_busy[word_context]) begin
        assert (word_depth >= u_tile.u_context_rotation.context_depth[word_context]);
        if (push_pending)
          assert (word_depth != u_tile.u_context_rotation.context_depth[word_context]);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (u_tile.u_context_rotation.context_busy[c] && u_tile.u_context_rotation.context_pop[c])
          assert (u_tile.u_context_rotation.context_depth[c] != 4'd0);
      end
      if (u_tile.u_context_rotation.context_busy[rotation_slot - 3'd3])
        assert (u_tile.stage3_depth == u_tile.u_context_rotation.context_depth[rotation_slot - 3'd3]);
      if (u_tile.u_context_rotation.context_busy[rotation_slot - 3'd4])
        assert (u_tile.u_context_rotation.stage4_depth == u_tile.u_context_rotation.context_depth[rotation_slot - 3'd4]);
      if (u_tile.u_context_rotation.context_busy[rotation_slot - 3'd5])
        assert (u_tile.u_context_rotation.stage5_depth == u_tile.u_context_rotation.context_depth[rotation_slot - 3'd5]);
      if (u_tile.u_context_rotation.context_busy[rotation_slot - 3'd6])
        assert (u_tile.stage6_depth == u_tile.u_context_rotation.context_depth[rotation_slot - 3'd6]);
      if (u_tile.u_context_rotation.context_busy[rotation_slot - 3'd3])
        assert (u_tile.stage3_cache_valid == u_tile.u_context_rotation.context_cache_valid[rotation_slot - 3'd3]);
      for (int c = 0; c < CONTEXTS; c++) begin
        if (u_tile.u_context_rotation.context_busy[c] && u_tile.u_context_rotation.context_pop[c])
          assert (!u_tile.u_context_rotation.context_cache_valid[c]);
      end
      if (u_tile.u_stack_unit.early_valid[2]) begin
        assert (u_tile.u_context_rotation.context_busy[u_tile.stage3_context]);
        assert (u_tile.u_context_rotation.context_pop[u_tile.stage3_context]);
      end

      // A pop keeps its context's pop flag and its second entry along the
      // slot.
      if (u_tile.u_stack_unit.early_valid[0])
        assert (u_tile.u_context_rotation.context_pop[rotation_slot - 3'd1]);
      if (u_tile.u_stack_unit.early_valid[1])
        assert (u_tile.u_context_rotation.context_pop[rotation_slot - 3'd2]);
      if (u_tile.u_stack_unit.stage4_valid) begin
        assert (u_tile.u_context_rotation.context_pop[rotation_slot - 3'd4]);
        assert (u_tile.u_stack_unit.stage4_second_exists == (u_tile.u_context_rotation.stage4_depth >= 4'd2));
      end
      if (u_tile.u_stack_unit.stage5_valid) begin
        assert (u_tile.u_context_rotation.context_pop[rotation_slot - 3'd5]);
        assert (u_tile.u_stack_unit.stage5_second_exists == (u_tile.u_context_rotation.stage5_depth >= 4'd2));
      end
      if (u_tile.u_stack_unit.stage6_valid) begin
        assert (u_tile.u_context_rotation.context_pop[rotation_slot - 3'd6]);
        assert (u_tile.u_stack_unit.stage6_second_exists == (u_tile.stage6_depth >= 4'd2));
      end

      // The update at offset 7 raises the depth by one for a push and
      // lowers it for a pop.
      if (u_tile.u_context_rotation.stage7_update.valid && u_tile.u_context_rotation.stage7_update.depth_write) begin
        if (u_tile.u_context_rotation.stage7_update.cache_write)
          assert (u_tile.u_context_rotation.stage7_update.depth == u_tile.u_context_rotation.context_depth[rotation_slot - 3'd7] + 4'd1);
        else
          assert (u_tile.u_context_rotation.stage7_update.depth < u_tile.u_context_rotation.context_depth[rotation_slot - 3'd7]);
      end
    end
  end

`include "stack_write_pipeline.svh"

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

  // The results match as a context takes them, and the fill writes and
  // split-node RAM pins match.
  always @* begin
    if (settled) begin
      `UPDATES_MATCH(u_tile.descend_update, u_mutant.descend_update)
      `UPDATES_MATCH(u_tile.pop_update, u_mutant.pop_update)
      assert (u_mutant.fill_split_write == u_tile.fill_split_write);
      assert (u_mutant.fill_leaf_a_write == u_tile.fill_leaf_a_write);
      assert (u_mutant.fill_leaf_b_write == u_tile.fill_leaf_b_write);
      assert (u_mutant.fill_split_address == u_tile.fill_split_address);
      assert (u_mutant.fill_leaf_address == u_tile.fill_leaf_address);
      assert (u_mutant.fill_word_data == u_tile.fill_word_data);
      assert (u_mutant.fill_leaf_data == u_tile.fill_leaf_data);
      assert (u_mutant.split_enable == u_tile.split_enable);
      assert (u_mutant.split_write == u_tile.split_write);
      assert (u_mutant.split_address == u_tile.split_address);
      assert (u_mutant.split_write_data == u_tile.split_write_data);
    end
  end

endmodule
