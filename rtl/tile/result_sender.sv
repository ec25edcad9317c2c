// Tile result sender
module result_sender
  import search_tile_pkg::*;
#(
  parameter int CREDITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CONTEXTS-1:0] result_full,
  input  logic [6:0]          result_key   [CONTEXTS],
  input  logic [12:0]         result_plane [CONTEXTS],
  output logic [CONTEXTS-1:0] result_taken,
  input  logic                result_credit,
  output logic                result_valid,
  output logic [30:0]         result_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0]  credits;
  logic [CONTEXT_BITS-1:0] next_context;
  logic                    any_full;
  logic [CONTEXT_BITS-1:0] chosen_context;
  logic                    take;
  logic                    chosen_valid;
  logic [6:0]              chosen_key;
  logic [12:0]             chosen_plane;
  logic [23:0]             score;

  // pick the first full register from the one after the last taken
  always_comb begin
    any_full = 1'b0;
    chosen_context = next_context;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      if (result_full[next_context + CONTEXT_BITS'(step)]) begin
        any_full = 1'b1;
        chosen_context = next_context + CONTEXT_BITS'(step);
      end
    end
  end

  assign take = any_full && (credits != '0);

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_taken
    assign result_taken[c] = take && (chosen_context == CONTEXT_BITS'(c));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_context <= '0;
    end else if (take) begin
      next_context <= chosen_context + 1'b1;
    end
  end

  // count credits of the top's result buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else if (take && !result_credit) begin
      credits <= credits - 1'b1;
    end else if (result_credit && !take) begin
      credits <= credits + 1'b1;
    end
  end

  // take the chosen result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      chosen_key <= result_key[chosen_context];
      chosen_plane <= result_plane[chosen_context];
    end
  end

  plane_scorer u_plane_scorer (
    .plane (chosen_plane),
    .score (score)
  );

  // register the result link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      result_data <= {score, chosen_key};
    end
  end

endmodule
