// Result merge
module result_merge
  import pungwe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // from the tiles
  input  logic [3:0]                   tile_result_valid,
  input  logic [3:0][RESULT_WIDTH-1:0] tile_result_data,
  output logic [3:0]                   tile_result_credit,

  // outside-map scores from the router
  input  logic                         outside_valid,
  input  logic [RESULT_WIDTH-1:0]      outside_result,
  output logic                         outside_taken,

  // to the likelihood table
  output logic                         merged_valid,
  output logic [RESULT_WIDTH-1:0]      merged_result
);

  localparam int SOURCES = 5;

  logic [3:0]                   buffer_valid;
  logic [RESULT_WIDTH-1:0]      buffer_data [4];
  logic [SOURCES-1:0]           request;
  logic [SOURCES-1:0]           above_last;
  logic [SOURCES-1:0]           later_request;
  logic [SOURCES-1:0]           candidates;
  logic [SOURCES-1:0]           grant;
  logic [RESULT_WIDTH-1:0]      granted_result;

  // Buffer each tile's results
  for (genvar t = 0; t < 4; t++) begin : g_tile
    link_buffer #(
      .WIDTH(RESULT_WIDTH),
      .DEPTH(RESULT_DEPTH)
    ) u_result_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .push(tile_result_valid[t]),
      .push_data(tile_result_data[t]),
      .pop(grant[t]),
      .head_valid(buffer_valid[t]),
      .head_data(buffer_data[t]),
      .credit(tile_result_credit[t])
    );
  end

  // Pick round robin, starting after the last grant
  assign request = {outside_valid, buffer_valid};
  assign later_request = request & above_last;
  assign candidates = (later_request != '0) ? later_request : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign outside_taken = grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (request != '0) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

  // Select the granted result
  always_comb begin
    granted_result = outside_result;
    for (int t = 0; t < 4; t++) begin
      if (grant[t]) begin
        granted_result = buffer_data[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= request != '0;
    end
  end

  always_ff @(posedge clk) begin
    merged_result <= granted_result;
  end

endmodule
