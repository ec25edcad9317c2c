// Split-node unit
module split_node_unit
  import search_tile_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // descend issued at offset 0
  input  logic            issue_descend,
  input  logic [7:0]      issue_node,

  // fill writes
  input  logic            fill_split_write,
  input  logic [6:0]      fill_split_address,
  input  logic [63:0]     fill_data,
  input  logic [1:0]      fill_stack_write,

  // split-node RAM
  output logic            ram_enable,
  output logic            ram_write,
  output logic [6:0]      ram_address,
  output logic [63:0]     ram_write_data,
  input  logic [63:0]     ram_read_data,

  // context fields
  input  logic [47:0]     stage1_query,
  input  logic [33:0]     stage3_best,
  input  logic [10:0]     stage3_min_a,
  input  logic            stage3_cache_valid,
  input  logic [8:0]      stage3_cache_node,
  input  logic [10:0]     stage3_cache_a,
  input  logic [3:0]      stage3_depth,
  input  logic            stage6_cache_valid,
  input  logic [3:0]      stage6_depth,

  // push of the cached entry at offset 3
  output logic            push_write,
  output logic [27:0]     push_entry,

  output context_update_t update
);

  localparam logic [21:0] SATURATED_SQUARE = 22'd4190209;

  logic        stage1_valid;
  logic        stage1_lost;
  logic [7:0]  stage1_node;
  logic [17:0] stage1_half;
  logic [15:0] stage1_split;
  logic [15:0] stage1_coordinate;
  logic [16:0] stage1_forward;
  logic [15:0] stage1_backward;

  logic        stage2_valid;
  logic        stage2_lost;
  logic [7:0]  stage2_node;
  logic        stage2_negative;
  logic [15:0] stage2_magnitude;
  logic        stage2_saturated;
  logic [21:0] stage2_square;

  logic        stage3_valid;
  logic        stage3_lost;
  logic [7:0]  stage3_node;
  logic        stage3_negative;
  logic [10:0] stage3_a;
  logic [21:0] stage3_square;
  logic        stage3_push;
  logic [10:0] stage3_next_min_a;

  logic [2:0]  late_valid;
  logic [2:0]  late_lost;
  logic [2:0]  late_push;
  logic [7:0]  late_node     [3];
  logic [2:0]  late_negative;
  logic [10:0] late_a        [3];
  logic [10:0] late_min_a    [3];

  // read the node's word unless a fill takes the RAM
  assign ram_enable = fill_split_write || issue_descend;
  assign ram_write = fill_split_write;
  assign ram_address = fill_split_write ? fill_split_address : issue_node[7:1];
  assign ram_write_data = fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_descend;
    end
  end

  always_ff @(posedge clk) begin
    stage1_lost <= fill_split_write;
    stage1_node <= issue_node;
  end

  // compare the query with the split value
  assign stage1_half = stage1_node[0] ? ram_read_data[49:32] : ram_read_data[17:0];
  assign stage1_split = stage1_half[15:0];

  always_comb begin
    case (stage1_half[17:16])
      2'd0: stage1_coordinate = stage1_query[15:0];
      2'd1: stage1_coordinate = stage1_query[31:16];
      default: stage1_coordinate = stage1_query[47:32];
    endcase
  end

  assign stage1_forward = {stage1_coordinate[15], stage1_coordinate} - {stage1_split[15], stage1_split};
  assign stage1_backward = stage1_split - stage1_coordinate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_lost <= stage1_lost;
    stage2_node <= stage1_node;
    stage2_negative <= stage1_forward[16];
    stage2_magnitude <= stage1_forward[16] ? stage1_backward : stage1_forward[15:0];
  end

  // saturate the plane distance and square it
  assign stage2_saturated = (stage2_magnitude[15:11] != 5'd0) || (stage2_magnitude[10:0] == A_SATURATED);
  squarer #(
    .WIDTH (11)
  ) u_squarer (
    .value  (stage2_magnitude[10:0]),
    .square (stage2_square)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_lost <= stage2_lost;
    stage3_node <= stage2_node;
    stage3_negative <= stage2_negative;
    stage3_a <= stage2_saturated ? A_SATURATED : stage2_magnitude[10:0];
    stage3_square <= stage2_saturated ? SATURATED_SQUARE : stage2_square;
  end

  // push the far child when its plane lies inside the radius
  assign stage3_push = ({12'd0, stage3_square} < stage3_best);
  assign push_write = stage3_valid && !stage3_lost && stage3_push && stage3_cache_valid;
  assign push_entry = {distance_code(stage3_min_a), stage3_cache_a, stage3_cache_node};

  // lower the stack's bound to the entry moved out of the cache
  assign stage3_next_min_a = ((stage3_depth == 4'd0) || (stage3_cache_a < stage3_min_a)) ? stage3_cache_a : stage3_min_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[1:0], stage3_valid};
    end
  end

  // drop the operation if a fill took the stack RAM
  always_ff @(posedge clk) begin
    late_lost[0] <= stage3_lost || (push_write && fill_stack_write[stage3_depth[0]]);
    late_push[0] <= stage3_push;
    late_node[0] <= stage3_node;
    late_negative[0] <= stage3_negative;
    late_a[0] <= stage3_a;
    late_min_a[0] <= stage3_next_min_a;
    for (int k = 1; k < 3; k++) begin
      late_lost[k] <= late_lost[k-1];
      late_push[k] <= late_push[k-1];
      late_node[k] <= late_node[k-1];
      late_negative[k] <= late_negative[k-1];
      late_a[k] <= late_a[k-1];
      late_min_a[k] <= late_min_a[k-1];
    end
  end

  // go to the near child, and cache the far one
  always_comb begin
    update = '0;
    update.valid = late_valid[2] && !late_lost[2];
    update.node_write = 1'b1;
    update.node = {late_node[2], !late_negative[2]};
    update.cache_write = late_push[2];
    update.cache_valid = 1'b1;
    update.cache_node = {late_node[2], late_negative[2]};
    update.cache_a = late_a[2];
    update.depth_write = late_push[2] && stage6_cache_valid;
    update.depth = stage6_depth + 1'b1;
    update.min_a_write = late_push[2] && stage6_cache_valid;
    update.min_a = late_min_a[2];
  end

endmodule
