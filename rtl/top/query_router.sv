// Query router
module query_router
  import pungwe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // from the transform
  input  logic                        query_valid,
  input  logic [QUERY_WIDTH-1:0]      query_data,
  output logic                        query_credit,

  // to the tiles
  output logic [3:0]                  tile_query_valid,
  output logic [3:0][QUERY_WIDTH-1:0] tile_query_data,
  input  logic [3:0]                  tile_query_credit,

  // outside-map scores to the result merge
  output logic                        outside_valid,
  output logic [RESULT_WIDTH-1:0]     outside_result,
  input  logic                        outside_taken,

  // segment tracker
  input  logic [1:0]                  segment_closing,
  output logic                        routed_valid,
  output logic                        routed_parity,
  output logic                        routed_last
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic                   head_valid;
  logic [QUERY_WIDTH-1:0] head_data;
  logic                   head_outside;
  logic                   head_parity;
  logic                   head_last;
  logic [1:0]             head_tile;
  logic                   head_held;
  logic                   route;
  logic [3:0]             send;
  logic [3:0]             tile_credit_available;
  logic [CREDIT_WIDTH-1:0] tile_credit_count [4];

  link_buffer #(
    .WIDTH(QUERY_WIDTH),
    .DEPTH(ROUTER_DEPTH)
  ) u_input_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .push(query_valid),
    .push_data(query_data),
    .pop(route),
    .head_valid(head_valid),
    .head_data(head_data),
    .credit(query_credit)
  );

  // Decode the oldest query
  assign head_outside = head_data[56];
  assign head_last = head_data[55];
  assign head_parity = head_data[54];
  assign head_tile = {head_data[31], head_data[15]};

  // A query of a parity whose last query is already routed opens a new
  // segment, so it waits until the closed segment's scores have left.
  assign head_held = segment_closing[head_parity];

  // Route in order, one query per cycle
  always_comb begin
    route = 1'b0;
    send = '0;
    if (head_valid && !head_held) begin
      if (head_outside) begin
        route = !outside_valid;
      end else begin
        route = tile_credit_available[head_tile];
        send[head_tile] = tile_credit_available[head_tile];
      end
    end
  end

  // Count tile queue credits
  for (genvar t = 0; t < 4; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_credit_count[t] <= CREDIT_WIDTH'(QUEUE_DEPTH);
      end else begin
        tile_credit_count[t] <= tile_credit_count[t] - send[t] + tile_query_credit[t];
      end
    end

    assign tile_credit_available[t] = tile_credit_count[t] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_query_valid[t] <= 1'b0;
      end else begin
        tile_query_valid[t] <= send[t];
      end
    end

    always_ff @(posedge clk) begin
      if (send[t]) begin
        tile_query_data[t] <= head_data;
      end
    end
  end

  // Score outside-map queries at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outside_valid <= 1'b0;
    end else if (route && head_outside) begin
      outside_valid <= 1'b1;
    end else if (outside_taken) begin
      outside_valid <= 1'b0;
    end
  end

  // The largest distance is clipped to TRUNC in the table
  always_ff @(posedge clk) begin
    if (route && head_outside) begin
      outside_result <= {{(RESULT_WIDTH - 7){1'b1}}, head_parity, head_data[53:48]};
    end
  end

  // Report each routed query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_valid <= 1'b0;
    end else begin
      routed_valid <= route;
    end
  end

  always_ff @(posedge clk) begin
    routed_parity <= head_parity;
    routed_last <= head_last;
  end

endmodule
