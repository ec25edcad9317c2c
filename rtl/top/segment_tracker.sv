// Segment tracker
module segment_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // routed queries
  input  logic        routed_valid,
  input  logic        routed_parity,
  input  logic        routed_last,

  // results added into the table
  input  logic        scored_valid,
  input  logic        scored_bank,

  // last score of a segment taken
  input  logic        segment_done,
  input  logic        done_bank,

  output logic [1:0]  bank_busy,
  output logic [1:0]  segment_closing,
  output logic [1:0]  segment_closed,
  output logic [15:0] segments
);

  // Every query in flight fits well under 256.
  localparam int COUNT_WIDTH = 8;

  logic [COUNT_WIDTH-1:0] outstanding [2];

  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic routed_here;
    logic scored_here;
    logic done_here;

    assign routed_here = routed_valid && routed_parity == p;
    assign scored_here = scored_valid && scored_bank == p;
    assign done_here = segment_done && done_bank == p;

    // Count routed queries not yet scored
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[p] <= '0;
      end else begin
        outstanding[p] <= outstanding[p] + routed_here - scored_here;
      end
    end

    // Follow the bank from first query to last score
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_busy[p] <= 1'b0;
        segment_closing[p] <= 1'b0;
      end else if (done_here) begin
        bank_busy[p] <= 1'b0;
        segment_closing[p] <= 1'b0;
      end else begin
        if (routed_here) begin
          bank_busy[p] <= 1'b1;
        end
        if (routed_here && routed_last) begin
          segment_closing[p] <= 1'b1;
        end
      end
    end

    assign segment_closed[p] = segment_closing[p] && outstanding[p] == '0;
  end

  // Count segments whose scores have all left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments <= '0;
    end else if (segment_done) begin
      segments <= segments + 1'b1;
    end
  end

endmodule
