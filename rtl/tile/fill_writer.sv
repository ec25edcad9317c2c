// Tile fill writer
module fill_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_valid,
  input  logic [11:0]  fill_addr,
  input  logic [63:0]  fill_data,
  output logic         split_write,
  output logic         leaf_a_write,
  output logic         leaf_b_write,
  output logic [1:0]   stack_write,
  output logic [6:0]   split_address,
  output logic [7:0]   leaf_address,
  output logic [5:0]   stack_address,
  output logic [63:0]  word_data,
  output logic [127:0] leaf_data
);

  localparam logic [2:0] REGION_SPLIT = 3'd0;
  localparam logic [2:0] REGION_LEAF_A = 3'd1;
  localparam logic [2:0] REGION_LEAF_B = 3'd2;
  localparam logic [2:0] REGION_STACK_0 = 3'd3;
  localparam logic [2:0] REGION_STACK_1 = 3'd4;

  logic [2:0]  region;
  logic        leaf_region;
  logic        last_beat;
  logic [63:0] held_beat;

  assign region = fill_addr[11:9];
  assign leaf_region = (region == REGION_LEAF_A) || (region == REGION_LEAF_B);
  assign last_beat = fill_addr[0];

  // decode the macro written this cycle
  assign split_write = fill_valid && (region == REGION_SPLIT);
  assign leaf_a_write = fill_valid && (region == REGION_LEAF_A) && last_beat;
  assign leaf_b_write = fill_valid && (region == REGION_LEAF_B) && last_beat;
  assign stack_write[0] = fill_valid && (region == REGION_STACK_0);
  assign stack_write[1] = fill_valid && (region == REGION_STACK_1);

  assign split_address = fill_addr[6:0];
  assign leaf_address = fill_addr[8:1];
  assign stack_address = fill_addr[5:0];

  // hold beat 0 of a leaf word until beat 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_beat <= '0;
    end else if (fill_valid && leaf_region && !last_beat) begin
      held_beat <= fill_data;
    end
  end

  assign word_data = fill_data;
  assign leaf_data = {fill_data, held_beat};

endmodule
