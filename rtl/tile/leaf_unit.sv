// Leaf unit
module leaf_unit
  import search_tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // leaf visit issued at offset 0
  input  logic            issue_leaf,
  input  logic [7:0]      issue_bucket,
  input  logic            issue_phase,

  // fill writes
  input  logic            fill_leaf_a_write,
  input  logic            fill_leaf_b_write,
  input  logic [7:0]      fill_leaf_address,
  input  logic [127:0]    fill_leaf_data,

  // leaf RAMs A and B
  output logic            ram_a_enable,
  output logic            ram_a_write,
  output logic [7:0]      ram_a_address,
  output logic [127:0]    ram_a_write_data,
  input  logic [127:0]    ram_a_read_data,
  output logic            ram_b_enable,
  output logic            ram_b_write,
  output logic [7:0]      ram_b_address,
  output logic [127:0]    ram_b_write_data,
  input  logic [127:0]    ram_b_read_data,

  // context fields
  input  logic [47:0]     stage1_query,
  input  logic [10:0]     stage3_cache_a,
  input  logic [33:0]     stage4_best,
  input  logic [33:0]     stage5_best,
  input  logic [21:0]     stage5_min_square,
  input  logic            stage6_cache_valid,
  input  logic [8:0]      stage6_cache_node,
  input  logic [3:0]      stage6_depth,
  input  logic [1:0]      stage6_leaves,
  input  logic            stage6_min_below_best,

  output context_update_t update
);

  logic        read_a;
  logic        read_b;
  logic        issue_decide;

  logic [6:1]  stage_valid;
  logic [6:1]  stage_lost;
  logic [6:1]  stage_decide;

  logic        lanes_enable;
  logic [63:0] lane_point    [LANES];
  logic        lane_valid    [LANES];
  logic [33:0] lane_distance [LANES];
  logic [23:0] lane_e        [LANES];

  logic [21:0] stage3_cache_square;
  logic [21:0] stage4_cache_square;
  logic [21:0] stage5_cache_square;
  logic        stage5_cache_below_best;
  logic        stage6_cache_below_best;
  logic        stage6_better;
  logic [33:0] stage6_distance;
  logic [12:0] stage6_plane;
  logic        stage6_cache_below_distance;
  logic        stage6_min_below_distance;

  logic        cache_inside;
  logic        stack_inside;
  logic        last_leaf;
  logic        take_cache;
  logic        pop_next;

  // read the bucket, both halves with four lanes, one half a slot with two
  if (LANES == 2) begin : g_two_lanes
    assign read_a = issue_leaf && !issue_phase;
    assign read_b = issue_leaf && issue_phase;
    assign issue_decide = issue_phase;
  end else begin : g_four_lanes
    assign read_a = issue_leaf;
    assign read_b = issue_leaf;
    assign issue_decide = 1'b1;
  end

  // give each RAM to a fill write first
  assign ram_a_enable = fill_leaf_a_write || read_a;
  assign ram_a_write = fill_leaf_a_write;
  assign ram_a_address = fill_leaf_a_write ? fill_leaf_address : issue_bucket;
  assign ram_a_write_data = fill_leaf_data;
  assign ram_b_enable = fill_leaf_b_write || read_b;
  assign ram_b_write = fill_leaf_b_write;
  assign ram_b_address = fill_leaf_b_write ? fill_leaf_address : issue_bucket;
  assign ram_b_write_data = fill_leaf_data;

  // carry the visit along the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], issue_leaf};
    end
  end

  always_ff @(posedge clk) begin
    stage_lost <= {stage_lost[5:1], (read_a && fill_leaf_a_write) || (read_b && fill_leaf_b_write)};
    stage_decide <= {stage_decide[5:1], issue_decide};
  end

  // clock the lanes while a visit passes through them
  assign lanes_enable = (stage_valid[1] && !stage_lost[1]) || (stage_valid[2] && !stage_lost[2]) || (stage_valid[3] && !stage_lost[3]);

  // hand one point to each lane, from one RAM a slot with two lanes
  if (LANES == 2) begin : g_shared_points
    logic stage1_second;

    always_ff @(posedge clk) begin
      stage1_second <= issue_phase;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_point
      assign lane_point[lane] = stage1_second ? ram_b_read_data[64*lane +: 64] : ram_a_read_data[64*lane +: 64];
    end
  end else begin : g_split_points
    for (genvar lane = 0; lane < LANES; lane++) begin : g_point
      if (lane < 2) begin : g_from_a
        assign lane_point[lane] = ram_a_read_data[64*lane +: 64];
      end else begin : g_from_b
        assign lane_point[lane] = ram_b_read_data[64*(lane-2) +: 64];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    distance_lane u_lane (
      .clk         (clk),
      .enable      (lanes_enable),
      .test_enable (test_enable),
      .query       (stage1_query),
      .point       (lane_point[lane]),
      .valid       (lane_valid[lane]),
      .distance    (lane_distance[lane]),
      .e           (lane_e[lane])
    );
  end

  minimum_tree #(
    .LANES (LANES)
  ) u_minimum_tree (
    .clk                (clk),
    .lane_valid         (lane_valid),
    .lane_distance      (lane_distance),
    .lane_e             (lane_e),
    .best               (stage5_best),
    .cache_square       (stage5_cache_square),
    .min_square         (stage5_min_square),
    .better             (stage6_better),
    .winner_distance    (stage6_distance),
    .winner_plane       (stage6_plane),
    .cache_below_winner (stage6_cache_below_distance),
    .min_below_winner   (stage6_min_below_distance)
  );

  // square the cached plane distance and compare it with the old radius
  squarer #(
    .WIDTH (11)
  ) u_cache_squarer (
    .value  (stage3_cache_a),
    .square (stage3_cache_square)
  );

  always_ff @(posedge clk) begin
    stage4_cache_square <= stage3_cache_square;
    stage5_cache_square <= stage4_cache_square;
    stage5_cache_below_best <= ({12'd0, stage4_cache_square} < stage4_best);
    stage6_cache_below_best <= stage5_cache_below_best;
  end

  // decide the next operation against the new radius
  assign cache_inside = stage6_cache_below_best && (!stage6_better || stage6_cache_below_distance);
  assign stack_inside = stage6_min_below_best && (!stage6_better || stage6_min_below_distance);
  assign last_leaf = (stage6_leaves == 2'd3);
  assign take_cache = !last_leaf && stage6_cache_valid && cache_inside;
  assign pop_next = !last_leaf && !take_cache && (stage6_depth != 4'd0) && stack_inside;

  always_comb begin
    update = '0;
    update.valid = stage_valid[6] && !stage_lost[6];
    update.best_write = stage6_better;
    update.best = stage6_distance;
    update.plane = stage6_plane;
    update.phase = !stage_decide[6];
    if (stage_decide[6]) begin
      update.done = !take_cache && !pop_next;
      update.pop = pop_next;
      update.node_write = take_cache;
      update.node = stage6_cache_node;
      update.leaves_write = 1'b1;
      update.leaves = stage6_leaves + 1'b1;
      update.cache_write = 1'b1;
      update.cache_valid = 1'b0;
      update.cache_node = stage6_cache_node;
    end
  end

endmodule
