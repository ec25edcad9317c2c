// Stack unit
module stack_unit
  import search_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // pop issued at offset 0
  input  logic                    issue_pop,

  // fill writes
  input  logic [1:0]              fill_stack_write,
  input  logic [5:0]              fill_stack_address,
  input  logic [27:0]             fill_data,

  // stack RAMs 0 and 1
  output logic [1:0]              ram_enable,
  output logic [1:0]              ram_write,
  output logic [5:0]              ram_address    [2],
  output logic [27:0]             ram_write_data [2],
  input  logic [27:0]             ram_read_data  [2],

  // push of the cached entry at offset 3
  input  logic                    push_write,
  input  logic [27:0]             push_entry,

  // context fields
  input  logic [CONTEXT_BITS-1:0] stage3_context,
  input  logic [3:0]              stage3_depth,
  input  logic [33:0]             stage6_best,
  input  logic [3:0]              stage6_depth,

  output context_update_t         update
);

  logic [2:0]  early_valid;
  logic [3:0]  first_depth;
  logic [2:0]  second_word;
  logic        second_exists;
  logic [1:0]  pop_read;
  logic [2:0]  pop_word     [2];
  logic [2:0]  search_word  [2];

  logic        stage4_valid;
  logic        stage4_lost;
  logic        stage4_first_odd;
  logic        stage4_second_exists;
  logic [27:0] stage4_first;
  logic [27:0] stage4_second;

  logic        stage5_valid;
  logic        stage5_lost;
  logic        stage5_second_exists;
  logic [27:0] stage5_first;
  logic [27:0] stage5_second;
  logic [21:0] stage5_first_square;
  logic [21:0] stage5_second_square;

  logic        stage6_valid;
  logic        stage6_lost;
  logic        stage6_second_exists;
  logic [8:0]  stage6_first_node;
  logic [8:0]  stage6_second_node;
  logic [21:0] stage6_first_square;
  logic [21:0] stage6_second_square;
  logic [10:0] stage6_first_below;
  logic [10:0] stage6_second_below;
  logic [21:0] stage6_second_below_square;

  logic        take_first;
  logic        take_second;
  logic [3:0]  dropped_depth;
  logic [3:0]  next_depth;
  logic        entries_left;
  logic        pop_again;

  // carry the pop to offset 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
    end else begin
      early_valid <= {early_valid[1:0], issue_pop};
    end
  end

  // read the two entries below the cache, one from each RAM
  assign first_depth = stage3_depth - 4'd1;
  assign second_word = stage3_depth[3:1] - 3'd1;
  assign second_exists = (stage3_depth >= 4'd2);

  assign pop_read[0] = early_valid[2] && (!first_depth[0] || second_exists);
  assign pop_read[1] = early_valid[2] && (first_depth[0] || second_exists);
  assign pop_word[0] = first_depth[0] ? second_word : first_depth[3:1];
  assign pop_word[1] = first_depth[0] ? first_depth[3:1] : second_word;

  // give each RAM to a fill write first, then to the push or the pop
  for (genvar r = 0; r < 2; r++) begin : g_ram
    assign search_word[r] = early_valid[2] ? pop_word[r] : stage3_depth[3:1];
    assign ram_enable[r] = fill_stack_write[r] || pop_read[r] || (push_write && (stage3_depth[0] == 1'(r)));
    assign ram_write[r] = fill_stack_write[r] || (push_write && (stage3_depth[0] == 1'(r)));
    assign ram_address[r] = fill_stack_write[r] ? fill_stack_address : {stage3_context, search_word[r]};
    assign ram_write_data[r] = fill_stack_write[r] ? fill_data : push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= early_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage4_lost <= |(pop_read & fill_stack_write);
    stage4_first_odd <= first_depth[0];
    stage4_second_exists <= second_exists;
  end

  // capture the entries
  assign stage4_first = stage4_first_odd ? ram_read_data[1] : ram_read_data[0];
  assign stage4_second = stage4_first_odd ? ram_read_data[0] : ram_read_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_lost <= stage4_lost;
    stage5_second_exists <= stage4_second_exists;
    stage5_first <= stage4_first;
    stage5_second <= stage4_second;
  end

  // square the plane distances and decode the bounds beneath
  squarer #(
    .WIDTH (11)
  ) u_first_squarer (
    .value  (stage5_first[19:9]),
    .square (stage5_first_square)
  );

  squarer #(
    .WIDTH (11)
  ) u_second_squarer (
    .value  (stage5_second[19:9]),
    .square (stage5_second_square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_lost <= stage5_lost;
    stage6_second_exists <= stage5_second_exists;
    stage6_first_node <= stage5_first[8:0];
    stage6_second_node <= stage5_second[8:0];
    stage6_first_square <= stage5_first_square;
    stage6_second_square <= stage5_second_square;
    stage6_first_below <= decode_distance(stage5_first[27:20]);
    stage6_second_below <= decode_distance(stage5_second[27:20]);
    stage6_second_below_square <= decode_square(stage5_second[27:20]);
  end

  // take the deepest entry inside the radius
  assign take_first = ({12'd0, stage6_first_square} < stage6_best);
  assign take_second = !take_first && stage6_second_exists && ({12'd0, stage6_second_square} < stage6_best);
  assign dropped_depth = stage6_second_exists ? stage6_depth - 4'd2 : 4'd0;
  assign next_depth = take_first ? stage6_depth - 4'd1 : dropped_depth;
  assign entries_left = (next_depth != 4'd0);

  // pop again while the entries left may still lie inside the radius
  assign pop_again = !take_first && !take_second && entries_left && ({12'd0, stage6_second_below_square} < stage6_best);

  always_comb begin
    update = '0;
    update.valid = stage6_valid && !stage6_lost;
    update.done = !take_first && !take_second && !pop_again;
    update.pop = pop_again;
    update.node_write = take_first || take_second;
    update.node = take_first ? stage6_first_node : stage6_second_node;
    update.depth_write = 1'b1;
    update.depth = next_depth;
    update.min_a_write = 1'b1;
    if (!entries_left) begin
      update.min_a = A_SATURATED;
    end else if (take_first) begin
      update.min_a = stage6_first_below;
    end else begin
      update.min_a = stage6_second_below;
    end
  end

endmodule
